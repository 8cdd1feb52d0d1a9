..
   -----------------------------------------------------------------------------
   flat-02.rst : flat timing of the signed-off block
   -----------------------------------------------------------------------------

=========================================
Run flat-02: flat timing of the block
=========================================

The routed netlists of the top and the quad of run signoff-05 (commit
ef2b651) were timed as one design by scripts/flat_timing.tcl, as in run
flat-01: each quad instance annotated with the quad's SPEF by its path, the
top with its own, propagated clocks, the top's constraints of each mode, at
the slow (SS) and fast (FF) corners, one session each. The table below
gives the worst slack in ps over the whole design and over the paths that
cross a quad's edge. No path runs from one quad to another.

=====  ======  ==========  ==========  ===========  ===========  ==========  ==========
Mode   Corner  Setup WNS   Hold WNS    Setup quad   Setup top    Hold quad   Hold top
                                       to top       to quad      to top      to quad
=====  ======  ==========  ==========  ===========  ===========  ==========  ==========
func   SS      +5.7        +39.3       +5.7         +9.1         +139.5      +87.8
func   FF      +274.1      +15.1       +305.7       +389.6       +53.8       +32.6
shift  SS      +2,472.7    +39.3       +3,241.7     +2,872.0     +142.1      +87.8
shift  FF      +3,179.1    +15.1       +3,572.2     +3,372.5     +57.0       +32.6
=====  ======  ==========  ==========  ===========  ===========  ==========  ==========

The worst paths are these::

   setup, SS   u_quad0/tq_cnt_data[20] -> u_csr.counter_value[20]                            +5.7
   hold, FF    u_tx_path.u_chan_buf.g_side[0].side[27] -> u_tx_path.u_chan_buf.g_side[7].side[107]   +15.1

Every path meets setup and hold in both modes at both corners. Against run
flat-01 the worst hold went from -1.1 ps to +15.1 ps, because the ECO stage
repairs hold with a 15 ps margin on the extracted database (run eco-01),
and the input us_tx_bytes[1], which missed then, is no longer among the
worst paths. Setup is thinner than in flat-01 (+57.7
ps): the worst path is the lane counter read from quad 0, the farthest from
the registers at the north end, which the top's own sign-off times through
the quad's Liberty view and meets. The table was made with make flat-timing
on the build of run signoff-05 before its own project checks ran, and the
same target runs in make signoff.
