Top: hold at the input ports in flat timing
===========================================

Runs of 2026-12-27 on the top rebuilt with the grid of four M9 straps, the
scan enable placement and the lockout of 7 (trials L5 to L8), timed by ``make
flat-timing`` (functional mode) and by ``signoff run signoff/xwb_top.toml
--only slack``.

The rebuilt top (L5) passed its own hold pass (every end at +5 ps or more on
sign-off's parasitics), but flat timing read hold -4.6 ps at FF::

    s_axis_tuser[16] -> u_ingress_queue.entries[2][272]$_DFFE_PP_/D
      398.331  input external delay, from u_slice3/u_slot_table.g_context[3].key[102]$_DFF_P_/CLK
      487.365  data arrival, through six hold buffers
      475.260  clock at the register, on the clk_middle tree
       -4.604  slack (VIOLATED)

Each input's budget counts from the register clock pin nearest the mean
arrival of its clock. In flat timing that mean takes in the slices' registers,
which dominate it, and its pin stood at 398 ps at FF; the top's own sessions
count from a top register, so they read the same input about 8.5 ps better.
The ingress queue's registers sit late on the ``clk_middle`` tree, 77 ps after
the flat reference.

The fix stage now pads the ends of paths from input ports to an aim of their
own. Its own timer read these ends about 9 ps above sign-off, so the aim in
its view had to cover both gaps:

=====  ======================  ============  =====================  =====================
trial  aim at the ports (ps)   buffers       flat hold at FF (ps)   flat setup at SS (ps)
=====  ======================  ============  =====================  =====================
L5     5 (as the other ends)   none added    -4.6                   +23
L6     15                      44            -2.4                   +23
L8     20                      695           not finished           not finished
L7     25                      1,209         +4                     +17
=====  ======================  ============  =====================  =====================

At +15 ps the worst end, ``s_axis_tuser[35]`` into
``u_ingress_queue.entries[1][291]``, read +6.1 ps in sign-off and -2.4 ps
flat. The aim of +25 ps was kept. The pass refuses a buffer that would take its
end's setup below +10 ps; the worst functional setup in flat timing at SS is
now +17 ps (``s_axis_tlast`` into ``u_ingress_queue.beat_index[3]``), above
the aim of +10 ps that release 1.0 missed by 1 ps.
