Top layout in all three modes
=============================

The top was taken from the floorplan to GDS seven times with the routed slice
of its last sign-off, each run answering the previous one's report. All runs
used eight threads. The figures in the tables are the router's own, on its
extraction at the end of the ECO stage, except where the sign-off command is
named.

Sign-off of the first layout
----------------------------

The first run (``top_route_05``) stood the slices above a band of six rows
that holds the buffers of the 616 channel ports, repaired the functional and
both scan modes together from the clock tree on, delayed the phase input of
each clock mux so that every phase reaches its registers with the same
latency, and widened the M7 and M8 supply straps. Its whole sign-off run ended
in FAIL::

    FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row
    OPEN  crossings    reset/rst_core_n#2: in mode capture ... logic between stage 1
                       (u_host_reset_core_sync.first_stage) and u_host_reset_core_sync.q
                       takes u_counter_cdc.request
    OPEN  slack        setup/func/SS: -0.0202 ns, ch1_ready to u_slice1/ch_ready; 25 ends
                       hold/shift/FF: -0.005444 ns, 7 ends (chain hops)
                       setup/capture/SS: -0.066761 ns, hresetn to u_host_reset_sync.first_stage
    FAIL  exceptions   2 of 19 exceptions match no path in any mode (resets.sdc)
    FAIL  drc          M7.W.2: 242 markers; M9.W.5: 26 markers
    FAIL  ir           nothing fails under the pending row xwb_top:ir:*

The channel ports then had their buffers, and the top's IR drop passed. The
remaining faults had these causes:

* In capture mode the retimed scan enable is a register, so the second stage
  of a reset synchronizer that is a scan flop merges its chain neighbour into
  the synchronizer. Both stages of every reset synchronizer are now plain
  flops outside the chains.
* A phase is a generated clock whose launch carries the phase generator's
  0.48 ns, which the reset inputs' one-period bound then counted. In the scan
  modes the reset inputs are now launched from ``scan_clk``.
* The slices were clocked about 45 ps ahead of the top's registers, which the
  ready input of each channel, whose budget counts from the top's mean arrival,
  could not afford. The slices' clock pins now lag the tree by one buffer.
* The widened M7 straps (0.8 um) broke the deck's 0.64 um, and the 8 um M9
  straps under the bumps its 2 um. M7 straps are now 0.6 um at a 7.2 um
  pitch, and four 1.8 um M9 straps stand under each column of bumps.

Hold buffers and the scan modes
-------------------------------

Repair in the scan modes added hold buffers where the functional mode needs
none: on chain hops between the trees of different clock muxes, on the
crossings between the bus and core domains, which share ``scan_ph0`` in the
scan modes, and on the ingress inputs, whose hold in the scan modes counts the
early and late derates of a tree of about 1.1 ns. Three causes were found and
removed in turn:

* The top's chains wandered between the clock muxes' trees. They now take the
  flops of one clock domain after another.
* Each mux takes its phase on two pins (``A2`` and ``C1``), which the tree
  builder fed from two leaves. Behind ``clk_middle`` the mux output then rose
  with one and fell with the other, 250 ps apart at SS, and every register
  behind it met that gap in the hold checks. Both pins now share one net and
  one delay chain.
* Repair in the scan modes at the clock tree stage padded the ingress inputs
  far beyond what the routed wires needed, and the padding cost their
  functional setup. The scan modes now join repair at global routing.

============  ==========================================  ============  ========  =======
run           change                                      hold buffers  setup ps  hold ps
============  ==========================================  ============  ========  =======
top_route_05  port band, three-mode repair, phase delays  9.0%          -21.4     +3.3
top_route_06  reset synchronizers out of the chains       11.3%         -23.7     +5.1
top_route_07  chains by clock domain, slices' clock lag   13.7%         -3.2      -230.2
top_route_08  both phase pins on one net                  10.9%         -33.4     +1.7
top_route_09  grid within the deck's widths               8.6%          -23.4     -87.6
top_route_10  scan modes from global routing on           7.5%          -6.1      -29.7
top_route_11  scan modes at the ECO stage only            6.3%          -30.8     -9.7
============  ==========================================  ============  ========  =======

The hold buffers are a share of the top's cell area, and setup and hold are
the worst slack over every mode and corner. ``top_route_10`` was kept and
rebuilt on the main build as the final layout.

Final layout and its sign-off
-----------------------------

``top_route_12`` is ``top_route_10`` rebuilt on the main build with the flow of
commit dbe1b8f, with the slice of its last sign-off left as it was. Its whole
sign-off run read the constraints of commit d09f3a3 (lines in
``runs/signoff_xwb_top.txt``)::

    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  slack        setup/func/SS: -0.000388 ns (at least 0), s_axis_tdata[152] to
                       u_ingress_queue.entries[0][152]$_DFFE_PP_/D; 2 of 14845 endpoints miss
    FAIL  crossings    nothing fails under the pending row xwb_top:crossings:reset/*
    FAIL  ir           nothing fails under the pending row xwb_top:ir:*
    FAIL  electrical   nothing fails under the pending row xwb_top:electrical:port_buffers

The three failures are rows of the open-item list that this layout fixed,
and which the run read before they were taken out. Worst slack by mode and
corner, in ps:

=======  ======  ======  ======
mode     corner  setup   hold
=======  ======  ======  ======
func     SS      -0.4    +27.5
func     TT      +138.7  +15.6
func     FF      +208.9  +4.1
shift    SS      +127.8  +8.1
shift    TT      +232.2  +6.4
shift    FF      +271.0  +0.1
capture  SS      +127.8  +8.1
capture  TT      +232.2  +6.4
capture  FF      +271.0  +0.1
=======  ======  ======  ======

The one miss is an ingress input whose path carries four hold buffers for the
scan modes' hold. The routed ECO stage ``7_eco`` (``flow/xwb_top/fix.tcl``)
gives the third of them a stronger size, which the router's own timing shows
6 ps faster at SS and 2 ps at FF with hold kept in every mode, and routes the
changed nets again with no violation. Its layout is ``top_route_13``.

The own checks on ``top_route_12``: the floorplan check, the scan shift
simulation through all 16 chains of the top and the 4 of the slice, and the
four-state reset check pass. The top's SLVT share is 0.1% and its hold
buffers take 7.5% of its cell area. Skew within every group and the phase
offsets pass (``make clock-skew``: functional groups 10 to 66 ps, phase groups
15 to 60 ps, offsets 0.952 to 1.029 ns at SS). Static IR drop at 1.25 times
power sums to 2.29% in the functional mode and 0.99% in shift (estimates,
with the SRAMs' assumed power). Flat timing meets every mode but the
functional one, which misses by 51 ps at SS at ``ch2_ready``: the flat run
counts the channel budgets from a mean clock arrival that takes in the
slices' registers, about 120 ps earlier than the top's own, and its
check_setup warns of register clock pins that the scan phases reach as data
behind the clock muxes.

Not checked here: the top's Liberty view against a flat run of its own, and
the SRAMs' timing beyond their typical view.

Sign-off of the ECO layout
--------------------------

The whole run with ``--record`` on ``top_route_13`` ended in SIGNOFF PASS
(lines in ``runs/signoff_xwb_top.txt``, figures in ``runs/signoff.csv``).
Functional setup at SS went from -0.388 ps to +0.254 ps, and every other
worst slack stayed as in the table above (hold +0.087 ps at FF in the scan
modes)::

    PASS  slack        54 of 54 items passed
    SIGNOFF PASS xwb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks were not run again on this layout apart from the floorplan and
cell checks, which pass with the same figures, and the hand-off set, whose IR
tables match those above.
