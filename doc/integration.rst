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

Both functional clocks must run while their resets are asserted, because every
flop has a synchronous reset. ``scan_mode`` selects the clocks of each group
through plain muxes, which would pass a runt pulse if it changed while a clock
runs. It must therefore change only while ``clk_core``, ``hclk`` and
``scan_clk`` are held low.

Reset sequencing
================

Both resets are asynchronous inputs, active low, and are synchronized inside.
The minimum lengths and the effect of each reset alone are given in the
interface, section Resets. At power-up the sequence is:

#. Start ``clk_core`` and ``hclk`` and assert both resets together, each for
   at least its minimum length.
#. Release the resets in either order. AHB-Lite transfers during the internal
   reset are held with ``hreadyout`` low, so software need not wait for them.
#. Read ``STATUS`` until ``CORE_RESET`` is 0, then clear ``IRQ_STATUS`` and
   set ``IRQ_ENABLE``.
#. Program every key slot in use, polling ``CMD_BUSY`` after each command.
#. Start ingress traffic once ``s_axis_tready`` is 1. Each channel controller
   first receives the reset word on its port.

A core reset alone later loses every LBA accepted but not completed and makes
every key slot invalid. Software programs the keys again after it, and the
buffer manager sends again every LBA whose frame was not completed. An
``hresetn`` alone leaves the core side running and completes a key command in
flight, and software sets up the interrupt registers again after it.

Port timing
===========

Every port budget is the external delay at the pin, relative to the clock
named. Inputs have a minimum external delay of 0 for hold. Every port is
specified with a load of 5 fF and a driver ``BUFx2_ASAP7_75t_R``. The time left
inside the block is the period less the budget and the setup uncertainty.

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
   * - scan data
     - ``scan_in[4g+c]``, ``scan_out[4g+c]``
     - ``scan_ph<g>``
     - 1.6 ns
     - 2.28 ns
   * - scan enable
     - ``scan_en``
     - ``scan_ph3``
     - 1.6 ns
     - 2.28 ns
   * - phase reset
     - ``scan_ph_reset``
     - ``scan_clk``
     - 0.5 ns
     - 0.38 ns

``rst_core_n`` and ``hresetn`` have no budget because they are synchronized,
and ``scan_mode`` is static. The scan ports are timed to the phase of their
group at the block's boundary. A tester derives those phases from
``scan_clk`` as described below.

Buffer manager
==============

All eight channels reach 4.8 GB/s together only while the buffer manager meets
the condition in the interface, section Sustained rate. In practice it
sends whole LBAs round-robin over the eight channels with no idle cycles, and
keeps key commands out of periods that need the full rate. Each channel alone
reaches 4.8 GB/s whenever it is fed.

Scan protocol
=============

``scan_en`` passes two retiming stages before it reaches the flops. It is
registered at the west end on ``scan_ph3``, and then once in each group on the
group's own phase. The protocol allows for both:

#. With the clocks held low, set ``scan_mode`` to 1 and ``scan_en`` to 1.
#. Start ``scan_clk`` and hold ``scan_ph_reset`` at 1 for at least one
   ``scan_clk`` cycle, changing it at falling edges of ``scan_clk``. The
   phases then rise at the ``scan_clk`` edges given in the interface, section
   Phases.
#. Let two periods of ``scan_ph3`` pass so that every group register holds
   ``scan_en``. Then shift, applying ``scan_in[4g+c]`` and reading
   ``scan_out[4g+c]`` against the rising edges of ``scan_ph<g>``. The number
   of shifts is the longest chain in the chain map.
#. To capture, hold ``scan_en`` at 0 across exactly one rising edge of
   ``scan_ph3``. Each group captures once, at the edge given in the
   interface, section Scan enable, and shifts again from its next edge.
#. Shift the response out while the next pattern is shifted in.

Capture uses the same staggered phases as shift. The pattern generator must
model the four phases as four capture clocks 1 ns apart in group order, with
the top's flops in group 0. A path from a group to a later one therefore sees
the value that its launching flop captured in the same capture step, with at
least 1 ns between the two edges.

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

IR drop covers the functional and shift modes. The capture mode has no IR
results, because ``make ir-drop`` does not run it.

Timing views that include SRAM paths rest on the kit's typical-only SRAM models
and are estimates.

Power
=====

The limit on static IR drop is 3% of each rail at 1.25 times each mode's
power, shared as 0.5% in the slice and 2.5% in the top. Power is taken from
the final netlists with parasitics. Functional power uses the activity of the
testbench's workload run, and shift power assumes that half of the flops
toggle. The figures below are not yet measured. The only figures given are
the assumed SRAM power of the functional and shift modes, at 3 mW per macro
when active and 0.5 mW in shift.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 12 15 15

   * - mode
     - logic, eight slices (mW)
     - logic, top (mW)
     - SRAMs, 40 (mW)
     - total (mW)
     - IR drop, slice
     - IR drop, top
   * - functional
     - not yet measured
     - not yet measured
     - 120, assumed
     - not yet measured
     - not yet measured
     - not yet measured
   * - shift
     - not yet measured
     - not yet measured
     - 20, assumed
     - not yet measured
     - not yet measured
     - not yet measured
   * - capture
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
