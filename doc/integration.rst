=================================
Buckthorn-XWB integration notes
=================================

Buckthorn-XWB is a strip of 1,304.802 x 218.160 um that lies between the buffer
manager to the north and the eight channel controllers to the south. It takes
its power from the chip's bump array on M8 and M9, and uses every routing
layer up to M9, so no chip signal can pass over it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - interface
     - side
     - clock
   * - ingress, ``clk_core``, ``rst_core_n``
     - north edge, middle
     - ``clk_core``
   * - channel k
     - south edge, beneath slice k (slice 0 at the west end)
     - ``clk_core``
   * - AHB-Lite, ``hclk``, ``hresetn``
     - west edge
     - ``hclk``
   * - test ports, ``scan_clk``
     - west edge
     - ``scan_clk`` and its phases

The clock and scan figures below come from flat timing of the layouts of the
release run of commit ``b96eeb6`` (``make signoff`` from a clean clone of that
commit), read with ``make clock-latency`` and ``make clock-skew``. They are
those of the 1200 speed grade.

The block is also built at the 1400 speed grade, with ``clk_core`` at
0.7142 ns (1.4 GHz) for 5,600 MT/s channels and every other clock, budget and
port as at 1200. The 1400 grade is not signed off, and no hand-off set,
latency table, power figure or timing model of it has been made. Its trials
are in ``runs/grade_1400_trials.rst``; on their layouts the top's sign-off
found the ingress port paths short by up to 29 ps of setup at SS or 32 ps
of hold at FF.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - clock
     - source in the chip
     - frequency
     - notes
   * - ``clk_core``
     - the 4,800 MT/s channel clock divided by four
     - 1.2 GHz
     - one balanced tree inside from the north pin, port registers near its
       mean arrival
   * - ``hclk``
     - AHB-Lite fabric clock
     - 800 MHz
     - asynchronous to ``clk_core``, every crossing is inside the block
   * - ``scan_clk``
     - tester or test controller
     - 1 GHz
     - used in scan mode only, divided inside into ``scan_ph0`` to
       ``scan_ph3`` at 250 MHz

``clk_core`` runs as one balanced tree from its pin at the north middle
through the clock muxes of all four groups. The registers of the slices and
those of the top are clocked around one mean arrival, so that every port
register lies near it. Each clock mux is one library cell (``AO22x2``) behind
the wrapper ``xwb_clock_mux``. It takes the functional clock on B1, the scan
phase on A1, ``scan_mode`` on A2 and its inverse on B2, so case analysis on
``scan_mode`` passes exactly one clock in each mode. Group g (slices 2g and
2g + 1) takes ``u_group_clock_mux<g>``, which passes ``clk_core`` or
``scan_ph<g>``. The top's registers take ``u_top_clock_mux0`` to ``3``,
``u_middle_clock_mux`` and ``u_hclk_mux``, which pass ``clk_core`` or
``hclk`` in functional mode and ``scan_ph0`` in the scan modes.

Both functional clocks must run while their resets are asserted, because every
flop has a synchronous reset. ``scan_mode`` selects the clocks of each group
through plain muxes, which would pass a runt pulse if it changed while a clock
runs. It must therefore change only while ``clk_core``, ``hclk`` and
``scan_clk`` are held low. In the scan modes ``clk_core`` and ``hclk`` must
stay low, as the constraints of those modes assume.

Latency
-------

The latency of a clock is the mean arrival of its rising edge at the clock
pins of its registers, both levels together, counted from the edge at the
block's clock pin. Each register's arrival is taken midway between its early
and late arrival under 5% OCV. A scan phase is counted from the ``scan_clk``
edge that raises it, so its latency includes the phase generator and the
delay that the layout adds to each phase. The SRAMs' clock pins are not
counted. The figures come from flat timing of the release run's layouts
(``make flat-timing``), which timed both levels read flat with their
extracted parasitics and each clock pin driven by a ``BUFx2_ASAP7_75t_R``.
Flat timing runs at the slow (SS) and fast (FF) corners only, so no typical
figure is given.

.. list-table::
   :header-rows: 1
   :widths: 13 11 12 10 14 9 10 14 9

   * - clock
     - mode
     - registers
     - SS mean (ps)
     - SS min, max (ps)
     - SS spread (ps)
     - FF mean (ps)
     - FF min, max (ps)
     - FF spread (ps)
   * - ``clk_core``
     - functional
     - 64,515
     - 695.1
     - 676.4, 713.3
     - 37.0
     - 428.1
     - 411.8, 450.3
     - 38.5
   * - ``hclk``
     - functional
     - 481
     - 449.6
     - 445.8, 458.5
     - 12.7
     - 277.6
     - 273.7, 286.5
     - 12.8
   * - ``scan_clk``
     - every mode
     - 2
     - 73.9
     - 73.9, 73.9
     - 0.0
     - 39.2
     - 39.2, 39.2
     - 0.0
   * - ``scan_ph0``
     - shift, capture
     - 20,879
     - 1,082.3
     - 1,065.0, 1,141.8
     - 76.8
     - 662.2
     - 638.6, 698.6
     - 60.0
   * - ``scan_ph1``
     - shift, capture
     - 14,707
     - 1,130.4
     - 1,124.3, 1,161.0
     - 36.7
     - 705.2
     - 695.7, 713.0
     - 17.4
   * - ``scan_ph2``
     - shift, capture
     - 14,707
     - 1,093.6
     - 1,086.5, 1,123.1
     - 36.5
     - 652.9
     - 641.4, 661.6
     - 20.2
   * - ``scan_ph3``
     - shift, capture
     - 14,708
     - 1,098.3
     - 1,092.9, 1,135.8
     - 42.9
     - 682.9
     - 664.2, 690.4
     - 26.1

``clk_core`` reaches 58,824 registers in the slices and 5,691 in the top.
The two means differ by 5.1 ps at SS and 9.8 ps at FF, with the top later,
so both levels are clocked around one mean arrival. ``scan_clk`` clocks only
the two flops of the phase generator. In functional mode the phases reach only
the scan-enable registers, and their figures are not given.

Skew and phase offsets
----------------------

Skew is the spread of the arrivals within a group, which may be at most
100 ps. Group g holds slices 2g and 2g + 1 (14,706 registers). Group 0 also
holds the top's registers, 5,691 on ``clk_core`` in functional mode and 6,173
on ``scan_ph0`` in the scan modes. The scan-enable registers count in the
group of their phase. The figures, in ps, come from ``make clock-skew`` on the
same flat timing, in which the shift and capture modes give the same
arrivals.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - group
     - functional, SS
     - functional, FF
     - shift and capture, SS
     - shift and capture, FF
   * - 0
     - 37
     - 33
     - 77
     - 60
   * - 1
     - 14
     - 17
     - 37
     - 17
   * - 2
     - 16
     - 18
     - 37
     - 20
   * - 3
     - 13
     - 16
     - 43
     - 26

In the scan modes each phase group must be clocked 1.0 ns after the one
before, within 100 ps, measured between the groups' mean arrivals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - groups
     - SS (ns)
     - FF (ns)
   * - ``scan_ph0`` to ``scan_ph1``
     - 1.048
     - 1.043
   * - ``scan_ph1`` to ``scan_ph2``
     - 0.963
     - 0.948
   * - ``scan_ph2`` to ``scan_ph3``
     - 1.005
     - 1.030

Driving the clocks
------------------

Every port budget counts from the mean arrival of its clock at the block's
registers (see Port timing), not from the clock pin. The chip must therefore
clock the registers on the far side of each port at that mean arrival. Its
tree must reach ``clk_core`` at the north pin earlier than the registers of
the buffer manager and the channel controllers by the block's ``clk_core``
latency, and reach ``hclk`` earlier than the AHB-Lite fabric's registers by
the ``hclk`` latency. A chip tree that takes each pin as a sink with that
latency as its insertion delay meets this. The block's Liberty view carries
the latency of its trees on its clock pins as clock tree paths (see Hand-off
set). The latencies hold for a pin driven like a ``BUFx2_ASAP7_75t_R``. A
weaker driver adds to them.

``hclk`` is asynchronous to ``clk_core``, so the two trees need no balancing
against each other. ``scan_clk`` runs at 1 GHz in the scan modes, and the
tester times every test port from it as described in Tester timing. In
functional mode ``scan_clk`` reaches only the phase generator and the
scan-enable registers, which ``scan_mode`` keeps from every functional
register, so it can be held low.

Reset sequencing
================

Both resets are asynchronous inputs, active low, and are synchronized inside.
Each must be held low, with its clock running, for at least the length below.
The lengths cover the two-flop synchronizer, the reset pipeline to the
farthest slice, and the crossing of each reset into the other clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - reset
     - clock
     - minimum length
     - seen in the other domain
   * - ``rst_core_n``
     - ``clk_core``
     - 32 cycles (26.7 ns)
     - 21 ``hclk`` cycles
   * - ``hresetn``
     - ``hclk``
     - 16 cycles (20 ns)
     - 24 ``clk_core`` cycles

At power-up the sequence is:

#. Start ``clk_core`` and ``hclk`` and assert both resets together, each for
   at least its minimum length.
#. Release the resets in either order. The AHB-Lite master keeps ``htrans``
   IDLE while ``hresetn`` is low. Transfers made after ``hresetn`` rises,
   while the internal reset clears, are held with ``hreadyout`` low, so
   software need not wait for it.
#. Read ``STATUS`` until ``CORE_RESET`` is 0, then clear ``IRQ_STATUS`` and
   set ``IRQ_ENABLE``.
#. Program every key slot in use, polling ``CMD_BUSY`` after each command.
#. Start ingress traffic once ``s_axis_tready`` is 1. Each channel controller
   first receives the reset word on its port.

A core reset alone later loses every LBA accepted but not completed and makes
every key slot invalid. Software programs the keys again after it, and the
buffer manager sends again every LBA whose frame was not completed. An
``hresetn`` alone leaves the core side running and completes a key command in
flight, and software sets up the interrupt registers again after it. Each
reset alone is held for the same minimum length. The full effect of each reset
is given in the interface, section Resets.

Port timing
===========

Every port budget is the external delay at the pin. It counts from the mean
arrival of the named clock at the block's registers, not from the edge at the
clock pin. The constraints set it through the sign-off's ``at_mean_arrival``
helper, which names as reference the register whose arrival is nearest the
mean at every corner. Inputs have a minimum external delay of 0 for hold.
Every port is specified with a load of 5 fF and a driver
``BUFx2_ASAP7_75t_R``, and the outputs have a maximum transition of 150 ps.
The time left inside the block is the period less the budget and the setup
uncertainty. These are the budgets of the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 14 16

   * - interface
     - ports
     - clock
     - budget
     - left inside
   * - ingress inputs
     - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
       ``s_axis_tdest``, ``s_axis_tuser``
     - ``clk_core``
     - 375 ps
     - 433 ps
   * - ingress output
     - ``s_axis_tready``
     - ``clk_core``
     - 375 ps
     - 433 ps
   * - channel outputs
     - ``ch<k>_valid``, ``ch<k>_data``, ``ch<k>_first``, ``ch<k>_last``,
       ``ch<k>_abort``, ``ch<k>_lba``
     - ``clk_core``
     - 335 ps
     - 473 ps
   * - channel input
     - ``ch<k>_ready``
     - ``clk_core``
     - 375 ps
     - 433 ps
   * - AHB-Lite inputs
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - ``hclk``
     - 550 ps
     - 665 ps
   * - AHB-Lite outputs
     - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 500 ps
     - 715 ps
   * - phase reset
     - ``scan_ph_reset``
     - ``scan_clk``
     - 500 ps
     - 380 ps

``rst_core_n`` and ``hresetn`` have no budget because they are synchronized.
Their paths to the first synchronizer stage are bounded to 833.3 ps from the
ideal clock edge, with no hold check. ``scan_mode`` is static, and
``scan_ph_reset`` keeps its budget in every mode. In the scan modes the other
ports are timed from the tester's timing, against the phase of their group:

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - ports
     - clock
     - external delay, min
     - external delay, max
     - left inside
   * - ``scan_in[4g+c]``, ``scan_out[4g+c]``
     - ``scan_ph<g>``
     - 0
     - 1.6 ns
     - 2.28 ns
   * - ``scan_en``
     - ``scan_ph3``
     - 0
     - 1.6 ns
     - 2.28 ns
   * - ingress, AHB-Lite inputs and outputs
     - ``scan_ph0``
     - 2 ns
     - 2 ns
     - 1.88 ns
   * - ``ch<k>_ready`` and the outputs of channel k
     - ``scan_ph<k/2>``
     - 2 ns
     - 2 ns
     - 1.88 ns

The scan ports are timed to the phase of their group, and count from its mean
arrival like every other budget. A tester derives those phases from
``scan_clk`` as described in Tester timing.

Channel ports
=============

A word is taken at a rising edge of ``clk_core`` at which ``ch<k>_valid`` and
``ch<k>_ready`` are both 1. An offered word and its marks hold until the word
is taken, and only a core reset withdraws it. ``ch<k>_ready`` may change in
any cycle. A frame is 1,024 words, the first with ``ch<k>_first`` and the last
with ``ch<k>_last``, each carrying the frame's LBA number on ``ch<k>_lba``.
The channel controller must act on three one-word marks, which carry
``ch<k>_abort`` and no ciphertext:

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 14 38

   * - word
     - first
     - last
     - abort
     - data
     - lba
     - action of the channel controller
   * - abort word
     - 0
     - 1
     - 1
     - 0
     - the frame's
     - discard every word of the frame in progress
   * - cancel frame
     - 1
     - 1
     - 1
     - 0
     - the old LBA
     - discard the complete frame that ended just before it on this channel
   * - reset word
     - 1
     - 1
     - 1
     - 1
     - 0
     - discard any frame that the core reset cut

A cancel frame is the next word offered after the last word of the frame it
cancels, and it is offered no later than the second cycle after that last
word is taken. A complete frame is therefore final once the next word offered
is not a cancel frame, or once two cycles have passed after its last word was
taken without a cancel frame on the port, and the controller must keep it
until then. A frame that was stopped by an abort word or cancelled may be
sent again later, whole and from word 0, and is then an ordinary frame. The
reset word and a cancel frame for LBA 0 differ only in ``ch<k>_data``, so a
controller that is not reset with ``rst_core_n`` can tell them apart. The
cases that lead to each mark are given in the interface, section Rewrite of a
live LBA.

Buffer manager
==============

All eight channels reach 4.8 GB/s together only while the buffer manager meets
the condition in the interface, section Sustained rate. In practice it
sends whole LBAs round-robin over the eight channels with no idle cycles, and
keeps key commands out of periods that need the full rate. Each channel alone
reaches 4.8 GB/s whenever it is fed.

Scan test
=========

In the scan modes ``scan_mode`` is 1 and every group runs on its own phase of
``scan_clk``. Group g (slices 2g and 2g + 1) shifts and captures on
``scan_ph<g>``, and the top with its ``hclk`` domain belongs to group 0 on
``scan_ph0``. The phases rise 1 ns apart in group order, each every 4 ns, so
at most a quarter of the flops switch on any ``scan_clk`` edge.

Scan protocol
-------------

``scan_en`` passes two retiming stages before it reaches the flops. It is
registered at the west end on ``scan_ph3``, and then once in each group on the
group's own phase. The protocol allows for both:

#. With the clocks held low, set ``scan_mode`` to 1 and ``scan_en`` to 1.
#. Start ``scan_clk`` and hold ``scan_ph_reset`` at 1 for at least one
   ``scan_clk`` cycle, changing it at falling edges of ``scan_clk``. The
   first rising edge of ``scan_clk`` that samples it low raises ``scan_ph0``,
   and ``scan_ph<g>`` then rises at ``scan_clk`` edges g, g + 4, g + 8 and so
   on. ``scan_ph_reset`` is pulsed once, before the first pattern, because a
   load in the middle of a pattern spoils it.
#. Let two periods of ``scan_ph3`` pass so that every group register holds
   ``scan_en``. Then shift, applying ``scan_in[4g+c]`` and reading
   ``scan_out[4g+c]`` against the rising edges of ``scan_ph<g>``. The number
   of shifts is the longest chain in the chain map, 5,219 flops (chain 3) in
   the layouts of the release run of ``b96eeb6``.
#. To capture, hold ``scan_en`` at 0 across exactly one rising edge of
   ``scan_ph3``. If that edge samples the change at time E, groups 0 to 3
   capture once at E + 5, E + 6, E + 7 and E + 8 ns, and shift again from
   their next edge.
#. Shift the response out while the next pattern is shifted in.

Capture uses the same staggered phases as shift. The pattern generator must
model the four phases as four capture clocks 1 ns apart in group order, with
the top's flops in group 0. A path from a group to a later one therefore sees
the value that its launching flop captured in the same capture step, with at
least 1 ns between the two edges.

Tester timing
-------------

The tester runs a 4 ns cycle, one period of each phase, and times every port
from the moment the port's phase reaches the block's registers. That moment is
the ``scan_clk`` edge that raises the phase plus the phase's latency in the
table under Latency (means of 1,083 to 1,130 ps at SS and 652 to 706 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 24 14 31 31

   * - ports
     - phase
     - shift mode
     - capture mode
   * - ``scan_in[4g+c]``
     - ``scan_ph<g>``
     - change no earlier than the phase's arrival and settle within 1.6 ns
       after it
     - as in shift
   * - ``scan_out[4g+c]``
     - ``scan_ph<g>``
     - valid from 1.6 ns before the phase's next arrival until that arrival
     - as in shift
   * - ``scan_en``
     - ``scan_ph3``
     - change no earlier than the phase's arrival and settle within 1.6 ns
       after it
     - as in shift
   * - ingress and AHB-Lite inputs
     - ``scan_ph0``
     - held constant
     - change once a cycle, 2 ns after the phase's arrival
   * - ``ch<k>_ready``
     - ``scan_ph<k/2>``
     - held constant
     - change once a cycle, 2 ns after the phase's arrival
   * - ingress, AHB-Lite and channel outputs
     - as their inputs
     - not read
     - strobe 2 ns after the arrival of the phase that launches them
   * - ``scan_ph_reset``
     - ``scan_clk``
     - change at a falling edge of ``scan_clk``, no earlier than the rising
       edge's arrival at the phase generator and within 500 ps after it
     - as in shift

Both scan modes are constrained with the capture mode's timing of the
functional ports, an input and output delay of 2 ns for setup and hold
against the phase, which the constant inputs of shift mode also meet. In the
scan modes the bound on ``rst_core_n`` and ``hresetn`` counts from
``scan_clk``.

Chains
------

There are 16 chains, four in each group. Chain c of group g runs from
``scan_in[4g+c]`` through slice 2g and then slice 2g + 1 to
``scan_out[4g+c]``, and the chains of group 0 take the top's flops behind
slice 1. No chain crosses a group, so no lockup latch is needed. The map of
every chain, with its group, phase, length and inversions, is written by
``make handoff`` (see Chain map). In the layouts of the release run of
``b96eeb6`` the chains hold these flops:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - chains
     - per slice
     - top
     - length
   * - 0 to 2
     - 1,838
     - 1,540
     - 5,216
   * - 3
     - 1,839
     - 1,541
     - 5,219
   * - 4g to 4g + 2, g = 1 to 3
     - 1,838
     -
     - 3,676
   * - 4g + 3, g = 1 to 3
     - 1,839
     -
     - 3,678

Chain 3 inverts between ``scan_in[3]`` and ``scan_out[3]``, and the other
chains do not.

Flops outside the chains
------------------------

Every flop of the slices is on a chain. Eighteen flops of the top are not,
and stay plain flops:

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - flops
     - count
     - reason
   * - ``u_scan_phase`` (``q0``, ``q1``)
     - 2
     - the phase generator runs the shift itself
   * - ``u_scan_enable`` (``west_scan_en``, ``group_stage[0]`` to ``[3]``)
     - 5
     - the scan-enable registers run the shift themselves
   * - both stages of ``u_core_reset_sync``, ``u_host_reset_sync`` and
       ``u_host_reset_core_sync``
     - 6
     - the reset inputs stay asynchronous in the scan modes
   * - ``first_stage`` of ``u_core_ready_sync`` and of the request and
       acknowledge synchronizers of ``u_key_cdc`` and ``u_counter_cdc``
     - 5
     - the first stage of a synchronizer must feed its second stage and
       nothing else, in every mode

The pattern generator must take these flops as non-scan state. The second
stages of the data synchronizers are on the chains.

Power
=====

Bumps and rails
---------------

Power reaches the block from a bump array of 50 um pitch over the whole
strip, with VDD and VSS in alternate columns. The chip's bumps must land on the
block's M9 straps, and its grid may meet the block on M9 or on M8, both of
which are pins of the block's abstract. Positions are given from the block's
lower left corner, for the layouts at the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - layer
     - direction
     - width
     - straps
   * - M9
     - vertical
     - 1.8 um
     - four straps under each bump column, centred at x = 50k + 19, 23, 27
       and 31 um (k = 0 to 25), VSS in even columns and VDD in odd ones
   * - M8
     - horizontal
     - 1.6 um
     - along the whole strip, VSS at y = 6.16 + 10.8j um (20 straps) and VDD
       at y = 11.56 + 10.8j um (19 straps)
   * - M7
     - vertical
     - 0.6 um
     - over the whole strip at a pitch of 7.2 um for each rail, crossing the
       slices' M6 supply straps, not a pin
   * - M6 and below
     -
     -
     - the slices' own grid and the rails of the top's rows

Each bump column is centred at x = 25 + 50k um and holds four bump points, at
y = 25, 75, 125 and 175 um, where a 16 um pad covers the straps. The four
straps span 13.8 um, 1.1 um inside the pad's edges. The strip has 26 columns, so each rail has 52
bump points. The abstract gives each bump point as a port of class BUMP on M9.

Power and IR drop
-----------------

The limit on static IR drop is 3% of each rail at 1.25 times each mode's
power, shared as 0.5% in the slice and 2.5% in the top, whose drops add.
Functional power uses the activity of the testbench's workload run, and shift
power assumes that half of the flops toggle in every 4 ns cycle. Each SRAM
counts 3 mW when active and 0.5 mW in shift. IR drop covers the functional
and shift modes. The capture mode has no IR results, because
``make ir-drop`` does not run it.

The figures below come from ``make ir-drop`` in the release run of commit
``b96eeb6``, with the
functional power of each level taken from the workload activity of its
sign-off run. Power is given in mW at the mode's own level, before the
factor of 1.25.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 18 22

   * - mode
     - slice, cells
     - slice, five SRAMs
     - slice
     - top's own cells
     - block, eight slices and top
   * - functional
     - 15.23
     - 15.00
     - 30.23
     - 17.07
     - 258.94
   * - shift
     - 11.59
     - 2.50
     - 14.09
     - 10.12
     - 122.86
   * - capture
     - not run
     - not run
     - not run
     - not run
     - not run

The drops below are those of the worse rail
(VDD) at 1.25 times the power above, as a share of the 0.7 V supply.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - slice (limit 0.5%)
     - top (limit 2.5%)
     - sum (limit 3%)
     - result
   * - functional
     - 0.29%
     - 1.84%
     - 2.14%
     - pass
   * - shift
     - 0.10%
     - 0.87%
     - 0.97%
     - pass

The worst nodes are at the supply pins of slices 2 and 3 in the top (VDD at
423.58, 88.00 um, VSS at 584.14, 87.61 um) and near the slice's clock leaf
buffers below its banks.

Estimates
=========

The kit's SRAMs are placeholders. Each slice holds four ``fakeram_256x128``
banks (16.72 x 84.0 um) and one ``fakeram7_64x256`` key RAM
(33.25 x 46.8 um), 40 macros in the block. These figures rest on them and are
estimates:

* Timing. The SRAMs' Liberty models are characterized at one typical
  condition (0.7 V, 25 C) and used at every corner. The slice's constraints
  derate their cell delays by 10% early and late, twice the 5% of every other
  cell, as the sign-off requires of instances that have only a typical view.
  Every path that starts or ends at an SRAM rests on these models, and so do
  the timing views that include such paths. Among them are the slice's views,
  whose beat data inputs write the banks.
* Power. The SRAMs' power is assumed, 3 mW each when active and 0.5 mW in
  shift (120 mW and 20 mW for all 40), so every power and IR figure above is
  an estimate. The top's shift power in the table above is a further estimate.
* Layout. The kit has no layout of the SRAMs, so they are empty cells in the
  GDS, and the layout used only their abstracts (outline, pins and
  obstructions).
  Real macros of the same outline and pins take their place in the chip, and
  timing, power and IR drop must then be run again with their views.

Hand-off views
==============

Every view is built from the checkout by make under ``build/`` and is not
committed. The layout of each level lands in ``build/pnr/<level>/``, with
``<level>`` one of ``xwb_slice`` and ``xwb_top``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 34 32

   * - view
     - make target
     - files
     - contents
   * - netlists at synthesis
     - ``synth``
     - ``build/synth/<level>/synth.v``
     - synthesized Verilog of each level, the top with the slice as a black
       box
   * - final layout
     - ``route``
     - ``build/pnr/<level>/final.odb``, ``final.def``, ``final.v``
     - routed and filled database, its DEF, and the netlist with scan
       stitched and without physical-only cells
   * - slice abstract
     - ``route``
     - ``build/pnr/xwb_slice/xwb_slice.lef``
     - abstract of the hardened slice with pins and obstructions
   * - slice timing views
     - ``views``
     - ``build/pnr/xwb_slice/xwb_slice.lib``, ``xwb_slice_typical.lib``,
       ``xwb_slice_fast.lib``
     - Liberty at the slow, typical and fast corners, from the final slice
       and the view constraints
   * - GDS
     - ``gds``
     - ``build/pnr/<level>/final.gds``
     - the slice, and the whole block with the eight slices merged in
   * - chain map
     - ``floorplan-slice``, ``floorplan-top``
     - ``build/pnr/<level>/scan_chains.txt``
     - one line per flop, with its chain number, in shift order, written
       when the chains are stitched
   * - constraints
     - none
     - ``constraints/``
     - committed SDC of the functional, shift and capture modes at each level

``make route`` builds both levels, the slice first, and ``make gds`` merges
the kit's cell layouts into each level from its final DEF. The kit has no
layout of the SRAMs, so they stay empty cells in the GDS. ``make views``
writes the slice's views from its final layout by default.

Hand-off set
------------

``make handoff`` collects the hand-off set of one run into ``build/handoff/``.
It reads the layouts in ``build/pnr/`` and writes nothing there. Another run
is named with ``PNR_BUILD=<folder>``, which holds ``xwb_slice/`` and
``xwb_top/``. The views are written in ``build/handoff_work/`` and made again
only when a file they come from changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``xwb_top.gds``
     - the top with the eight slices merged in
   * - ``xwb_top.v``, ``xwb_slice.v``
     - final netlists, without physical-only cells
   * - ``xwb_top.lvs.v``, ``xwb_slice.lvs.v``
     - final netlists with taps, fill and supply connections, for LVS
   * - ``<level>.nominal.spef``
     - parasitics of the kit's single RC corner, which serves SS, TT and FF
   * - ``<level>.lef``
     - abstract with the outline, the pins and their layers
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
   * - ``<level>.chains.txt``
     - chain map
   * - ``constraints/``
     - SDC of each mode as read
   * - ``sdc/<level>_<mode>.sdc``
     - SDC of each mode as the timer writes it on the final netlist and
       parasitics at SS, with the reference register of each port budget
   * - ``ir/``
     - results of ``make ir-drop`` for the functional and shift modes, with
       their table and gzipped voltage maps
   * - ``model_check/<corner>.txt``
     - the top's model against flat timing, by port group
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, the commit, and the run's source files

The top's abstract carries its supply pins on M9 and M8. The M9 pins are the
straps under the bump columns, the M8 pins the straps along the strip, and
each bump point is a port of class BUMP on M9. Bump points lie where a 16 um
pad on the 50 um bump grid covers the straps, in four rows at y = 25, 75, 125
and 175 um.

Each timing view is written in a session of its own with one corner loaded.
The slice's views come from its final database under the slice's view
constraints, as the flow makes them. The top's come from the routed top read
flat, with each slice as its netlist and parasitics, under
``constraints/xwb_top_views.sdc``. That file holds the functional mode's
clocks and case analysis, stops the scan phases at the clock muxes' outputs,
and puts a 5 fF load on every output. It has no input drive, derate,
uncertainty or port budget, which the chip adds. The arcs of the top's
model include the latency of its clock trees, and the clock pins carry it as
clock tree paths, so the model is to be timed with propagated clocks. OpenSTA
takes the clock tree paths off the arcs when the clock is ideal. The router's
timer writes the views of both levels with the inputs of a gate that carry one
signal timed one by one, as OpenSTA times them (see ``tools/``).

Every port of the top is timed against the ideal edge at its clock port, with
no external delay, in the model and in the flat top. The setup and hold slack
of each port must agree within 5 ps (``MODEL_LIMIT``), and every port that is
timed in one must be timed in the other. ``make model-check-bad`` shows the
comparison failing on a model of another corner and on a table cut short.

Each view made from the run names, in its first lines, every file it was
made from and that file's SHA-256 (``source <role> <file> sha256 <digest>``,
in the file's comment syntax). The manifest step compares these with the run's
own files. The hand-off fails on a view that is missing, empty or made from
another database, on a netlist or GDS that differs from the run's, on IR
results of another layout and on a top GDS that does not hold the eight
slices. ``make handoff-bad`` shows each of these failing.

Chain map
---------

The chain map is traced from the final netlists by ``scripts/chain_map.py``,
and the order of each level's flops must equal the order in which the flow
stitched them (``scan_chains.txt``). Lines beginning with ``#`` are comments.
The header gives the design, the number of chains, the scan enable and, at the
top, the level that ``scan_mode`` holds in the scan modes. Each chain starts
with a line of its own::

    chain 0 scan_in scan_in[0] scan_out scan_out[0] group 0 phase scan_ph0 length <flops> inversion <0 or 1>

followed by one line for each flop in shift order, the first nearest
``scan_in``, and ends with ``end chain 0``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field of a flop line
     - meaning
   * - position
     - 0 for the flop next to ``scan_in``
   * - instance
     - hierarchical name, levels separated by ``/``, without escapes
   * - ``si_inv``
     - 1 where the value at the flop is the inverse of the bit applied at
       ``scan_in``
   * - ``so_inv``
     - 1 where ``scan_out`` shows the inverse of the value that the flop holds

The chain's ``inversion`` is 1 where ``scan_out`` shows the inverse of the bit
applied at ``scan_in``. At the slice the group is ``-`` and the phase is its
``clk``.
