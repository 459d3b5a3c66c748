Top: M9 straps under the bumps
==============================

Runs of 2026-12-27: layouts of the top rebuilt from the grid stage, and trials
of the grid generator alone on the top's floorplan database.

The grid script of release 1.0 asked for four M9 straps of 1.8 um under each
bump column at a 2.0 um pitch. The layout, the abstract and the integration
notes held two, at x = 50k + 23.26 and 50k + 27.26 um: the grid generator
had dropped the second and the fourth without a message. The gaps of 0.2 um
also broke the deck, which wants 1 um between wide M9 edges (M9.S.8, and the
LEF's spacing table for widths from 1 um at a run length over 1.8 um), so a
repair of the gaps alone was tried first: five straps at a 2.8 um pitch,
1.0 um apart, which fit the 16 um pad. The layout held straps 1, 3 and 5.

Trials of the generator with five straps of 1.8 um and only M8 below gave:

===========  ========================
gap (um)     straps kept per column
===========  ========================
1.0 to 2.0   every other one
2.1 to 2.5   all five
===========  ========================

The generator keeps a strap only more than 2.0 um from the one before it,
which is stricter than the deck. The offsets of ``add_pdn_stripe`` name a
strap's centre line from the core's corner (2.16 um in), while the script had
counted them as edges from the die's corner, so the straps of 1.0 stood
1.16 um east of the column's centre.

Choice
------

The bump pad is 16 um wide and M9 carries no signal at the top, so the straps
take what the pad and the rules leave: 1.8 um wide (the deck allows 2 um at
most) with gaps of 2.2 um, four of them at a 4.0 um pitch, which span 13.8 um,
centred on the column at x = 25 + 50k um, 1.1 um inside the pad's edges. Each
bump carries about 9 mA at 1.25 times the functional power (258 mW of the
closing run of 1.0 at 0.7 V, over 52 bumps a rail). The layout holds 104 M9
straps, four under each of the 26 columns, at x = 50k + 19, 23, 27 and 31 um.

The straps changed the placement too, so the top's layout of this grid is a
new one; the figures below are its own.

On the first layout of this grid (L5), sign-off's grid check passed (7 of 7
items), as did its lvs check (7 of 7) and its drc check (3 of 3, on 577 of the
die's 2,882 windows). The hand-off's abstract step, run on the layout that the
release candidate builds, gave 52 bump points a rail, each covering four
straps (for example x = 1,268.1 to 1,281.9 um at y = 17 to 33 um)::

    abstract: VDD pin takes 19 M8 straps
    abstract: VSS pin takes 20 M8 straps
    abstract: VDD has 52 bump points
    abstract: VSS has 52 bump points

IR drop
-------

``make ir-drop`` on trial layout L7, whose final databases equal those of the
release run of ``307f762``, against the closing run of release 1.0 with its two
straps a column (drop at 1.25 times each mode's power, VDD, share of 0.7 V):

=======  ============  ============  ============  ============
mode     top, 1.0      top, L7       sum, 1.0      sum, L7
=======  ============  ============  ============  ============
func     2.03%         1.84%         2.32%         2.14%
shift    0.95%         0.87%         1.06%         0.97%
=======  ============  ============  ============  ============

The worst nodes stay at the supply pins of slices 2 and 3 (12.91 mV on VDD at
u_slice2, 12.63 mV on VSS at u_slice3 in the functional mode), so the path
from the bumps to the slices' M6 pins through M7 and M8 still carries most of
the drop, and the doubled M9 took a tenth of it.

The release run of 1.0.1 (``make signoff`` from a clean clone of
``f7a1e50``, whose top has the same grid) read the same drops in its own
``make ir-drop`` (functional top 1.84%, sum 2.14%; shift top 0.87%, sum
0.97%), and sign-off's grid and ir checks passed on its top, the ir check at
1.46% (VDD) at the workload's power against its bar of 2%
(``runs/signoff_xwb_top.txt``, ``runs/release_101.rst``).
