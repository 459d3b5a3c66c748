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
