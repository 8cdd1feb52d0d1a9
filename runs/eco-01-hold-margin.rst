..
   -----------------------------------------------------------------------------
   eco-01-hold-margin.rst : hold margin restored by an ECO stage
   -----------------------------------------------------------------------------

=====================================
Run eco-01: hold margin after routing
=====================================

Run signoff-04 met hold at the top by only +2.0 ps, and flat timing
(run flat-01) missed it by 1.1 ps, both at FF on one user bus input::

   hold, FF, func   us_tx_bytes[1] -> u_tx_path.u_ingress.in_bytes[1]   top +2.0   flat -1.1

The clock tree and route stages repair hold with a 10 ps margin, so the
margin was lost after the last repair. The route stage repairs on the
parasitics of its global route, and the layout's own final report, made on
the extracted database, already read +1.8 ps on that path. On the build of
commit 00a6b01 the layout's extraction and the sign-off's gave the same
worst hold at the top within 0.2 ps (func, FF: +10.3 and +10.5 ps). The
margin is therefore lost between the global route and the extracted
detailed route, not between the layout and the sign-off, and a repair on
the extracted database recovers it.

flow/eco.tcl is a stage between routing and finishing. It extracts the
routed database with the rules of the final views, reads the SPEF at the
slow and fast corners, and repairs setup (10 ps) and then hold (15 ps), in
func mode and then in a second pass in shift mode, each with its signed-off
SDC. The hold repair keeps the setup margin, because without it three hold
cells in series on a shared net stood at the head of the top's worst setup
path (3.9 ps left). Nets over the slew limit get a buffer after their
driver: the quad's first trial failed the electrical check on two hold
cells (0.416 ns against 0.32 ns), and repair_design, which would have fixed
them, also buffered 2,800 nets into and over the quads and lost 170 ps of
setup. The unchanged cells are locked while the new ones are legalized, and
only the nets that meet a new, resized or moved cell are routed again. The
15 ps margin leaves room for the difference between flat timing and each
level's own, 3.1 ps on the path above.

The table below gives the layout's own figures on the extracted database,
in func mode, before the ECO (after routing) and after it (final), from the
build of commit ef2b651 that run signoff-05 signed off.

=========  =============  ==========  =========
Level      Figure         Before ECO  After ECO
=========  =============  ==========  =========
ilkn_quad  setup, SS      +113.7 ps   +113.7 ps
ilkn_quad  hold, FF       +7.6 ps     +18.2 ps
ilkn_top   setup, SS      -20.5 ps    +5.2 ps
ilkn_top   hold, FF       +7.8 ps     +15.1 ps
=========  =============  ==========  =========

The quad's ECO added 524 hold cells in func mode and 412 in shift mode,
buffered 3 nets over the slew limit and routed 1,056 and 822 nets again.
The top's added 1,442 and 70 hold cells, buffered 2 nets over its slew
limit of 304 ps (the test_mode net to the quads among them, found with the
mode pins' case analysis lifted), returned 10 port buffers beside their pins
(scan_in[3] to [11] and core_rst_n) and routed 3,068 and 144 nets again. Each incremental
detailed route ended with no violation.

Flat timing of the same build (make flat-timing) meets hold by +15.1 ps at
FF in both modes, on a shift path inside the channel buffer's sideband
(u_tx_path.u_chan_buf.g_side[0].side[27] to g_side[7].side[107]), and setup
by +8.0 ps at SS (build of commit bb2d838, before the last slew change). The input of run flat-01 now meets hold by +38.5 ps::

   hold, FF, func   us_tx_bytes[1] -> u_tx_path.u_ingress.in_bytes[1]   top +38.5 (layout, extracted)

The sign-off's figures of both levels are in run signoff-05.
