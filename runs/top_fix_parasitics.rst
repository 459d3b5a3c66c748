Top: fix stage on sign-off's parasitics, and the muxes' phase arcs
==================================================================

Runs of 2026-12-26 on layouts rebuilt with the fix stage of ``8d95470`` and the SDC of ``bb049ab``
(trial L1) and from ``e9d259a`` with the fix stage of ``8d95470`` (trial L2).
Each was timed by ``signoff run signoff/xwb_top.toml --only slack`` on a copy
of its layouts.

Scan-mode hold at FF
--------------------

The closing run's top missed hold at FF in shift and capture by 9.7 ps at 120
ends between the core-side clock muxes and ``u_hclk_mux``, which the router
had read at +14.8 ps or more. The routed top was extracted again with
openroad's extractor and the kit's rules, as sign-off extracts it
(``flow/xwb_top/extract.tcl``), and the router's timer read those parasitics
in place of its own::

    eco: 0 ends stay below the setup aim of 25.0 ps, worst hold -9.1 ps against an aim of 15.0 ps

-9.1 ps against sign-off's -9.7 ps: the extraction, not the timer, made the
difference. The fix stage now reads these parasitics when the level gives
them (``FIX_SPEF``), and pads each end below +5 ps of hold in any mode and
corner with a buffer before its pin, as long as its setup stays above the
setup margin, then legalizes and routes the new cells::

    hold pass: round 0, 126 ends below 5.0 ps
    hold pass: round 1, 2 ends below 5.0 ps
    hold pass: 128 buffers, 0 ends refused, 0 ends stay below 5.0 ps, worst hold 5.0 ps

Sign-off's slack check of that layout (L1)::

    figures: period_ns=0.8333 setup_slack_ns=0.024642 hold_slack_ns=0.004336

Every slack item passed; the only failure was the pending row that no longer
had anything under it.

The clock muxes' phase arcs in the functional mode
--------------------------------------------------

Flat timing's functional session warned of 65,036 register clock pins with
several clocks. A top-only session showed the same at 6,180 pins, while the
search's own tags at ``core_ready_pipe[0]`` held ``clk_core`` alone and
``report_disabled_edges`` listed each mux's A1 to Y arc as disabled by the
constant. ``all_registers -clock scan_ph0`` returned 6,178 registers: the
timer's clock network, which that test reads, walks the arc that case
analysis disables in the search. With ``set_disable_timing -from A1 -to Y`` on
the ten mux cells in the functional SDC it returned 2 (the scan-enable
retiming registers on the phase nets), and ``check_setup -verbose`` was
clean, top-only and flat (flat func at SS on the previous layouts: setup
+10 ps, hold +29 ps, check_setup 0, as before apart from the warning).

The layout flow reads the same SDC, and the top rebuilt on it (L2) came out
different: the router on sign-off's parasitics read hold +9.6 ps in every
mode, so the hold pass added no buffer, and hold buffers fell from 6.8% to
5.8% of the cell area; setup at SS fell to +5.8 ps in the router's view.
Sign-off's slack check of L2::

    figures: period_ns=0.8333 setup_slack_ns=0.000406 hold_slack_ns=0.009631

=======  ======  =========  =========  =========  =========
mode     corner  L1 setup   L1 hold    L2 setup   L2 hold
=======  ======  =========  =========  =========  =========
func     SS      +24.6      +29.2      +3.0       (met)
func     FF      +212.9     +12.1      +202.1     +9.6
shift    SS      +87.3      +30.8      +0.4       (met)
shift    FF      +303.3     +4.3       +297.2     (met)
=======  ======  =========  =========  =========  =========

(ps; capture equals shift; "met" where the report was not read for the
figure.) L2's worst functional path is ``s_axis_tvalid`` into
``u_ingress_queue.count[1]``: two hold buffers stand on it for functional
hold at FF (+10.2 ps), which counts from an early register at FF
(``u_counter_cdc.g_count[3].value[24]``, 368 ps) while setup counts from a
late one at SS (``u_dispatch.bus_data[112]``, 683 ps), and the register sits
on the ``clk_middle`` tree 90 ps before the setup reference at SS and 60 ps
after the hold reference at FF. The worst scan-mode setup is the group-3
scan enable (``u_scan_enable.group_stage[3]``, clocked by ``scan_ph3`` behind
its 14-buffer chain) into the clock gate of branch 7 on ``scan_ph0``, one
nanosecond later, through eight repair buffers across the strip. Both paths'
cells are LVT already, so the fix stage's threshold swaps can't reach them.
L2 is the layout that the committed flow builds; L1 came from an SDC that
the flat check rejects.

Flat timing of L2 (``make flat-timing`` on its copies) failed functional
setup at SS by 8 ps on the same ingress path, and passed the rest with
``check_setup`` clean in every session; flat timing counts the ingress budgets
from the mean of both levels' registers, which the top-only sign-off does not
see. The top's routed repair then took the fix stage's aim of +25 ps in place
of +10 ps (``f7a7de6``). Its layout (L3): the router on sign-off's parasitics
read setup +24.8 ps and hold +9.6 ps, with no hold buffer from the hold pass
and hold buffers at 5.7% of the cell area. Flat timing of L3:

=======  ======  ==========  ==========  ===========
mode     corner  setup (ps)  hold (ps)   check_setup
=======  ======  ==========  ==========  ===========
func     slow    +9          +29         clean
func     fast    +204        +7          clean
shift    slow    +25         +23         clean
shift    fast    +297        +7          clean
=======  ======  ==========  ==========  ===========

(capture equals shift.) Sign-off's slack check of L3::

    figures: period_ns=0.8333 setup_slack_ns=0.021033 hold_slack_ns=0.009626

The pending rows of the top's slack and of flat timing were removed for the
closing run. That run, from a clean checkout of ``11868f6``, rebuilt both
levels into the same final DEF files as L3 (equal checksums).
