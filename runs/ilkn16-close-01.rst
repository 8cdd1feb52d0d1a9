..
   -----------------------------------------------------------------------------
   ilkn16-close-01.rst : closure of the derivative's layout at its outline
   -----------------------------------------------------------------------------

====================================================================
Run ilkn16-close-01: closure of the derivative at its frozen outline
====================================================================

This run took the three layout items of the derivative's closure to their
causes, with both outlines of run ilkn16-signoff-02 kept: the shift pass
of the ECO stage, the top's worst setup path and the top's VDD drop. The
RTL is unchanged. Each fix was judged on layouts made in scratch copies of
the tree (probes A to D below) with the sign-off's slack and ir checks
(``signoff run ... --only slack,ir``) and the project's flat timing, and
the three that were kept went into commits 89798cb, 852b735 and 70712d4.
The layout of those commits is that of run ilkn16-signoff-03, whose
sign-off gives the figures after.

=====  ============================================  ==============================
Probe  Layout                                        Sign-off setup, hold; IR VDD
=====  ============================================  ==============================
A      both modes in each ECO pass at the top; the   +46.9 ps, +14.7 ps; 1.87%
       quad of run ilkn16-signoff-02's flow
B      A, with the quad's ECO on both modes and      +47.7 ps, +15.1 ps
       the channel buffer's inputs buffered apart
C      B, with the top's core M5 straps at 5.4 um    +64.3 ps, +14.5 ps; 1.73%
D      B, with the 10.8 um straps shifted so that a  +54.3 ps, +12.3 ps; 1.74%
       pair stands at the rows' end beside the
       channel-buffer columns
=====  ============================================  ==============================

1 Shift Pass
============

The ECO stage ran two passes on the routed database, each with one mode's
SDC loaded. The shift pass's hold buffers were therefore not held to func
setup, and in run ilkn16-signoff-01 three of them, on us_tx_chan[2] into
tx_ingress's valid register, made the top miss setup by 5.3 ps. Each pass
now reads both modes' SDCs and times four scenes, func and shift at the
slow and fast corners (``define_scene``), so every repair in either pass
keeps the setup margin in both modes. Each pass writes every scene's worst
slack before and after it, and the cells that it added with the worst func
setup through them. The layout of run ilkn16-signoff-03 gave::

   6_eco_shift before: func_slow    setup_wns_ps     49.0  hold_wns_ps     44.6
   6_eco_shift before: func_fast    setup_wns_ps    271.4  hold_wns_ps     17.3
   6_eco_shift before: shift_fast   setup_wns_ps   3375.0  hold_wns_ps     17.3

The cells added by each pass, and the worst func setup at SS through them,
are given in the table below. The shift pass now finds no shift end under
its hold margin, because the first pass already repaired both modes; its
cells pad ends that meet hold narrowly.

===========  ===========  =====  ====================  =====  ====================
Level        Flow         Func pass                    Shift pass
-----------  -----------  ---------------------------  ---------------------------
..                        Cells  Worst func setup      Cells  Worst func setup
                                 through them                 through them
===========  ===========  =====  ====================  =====  ====================
ilkn16_quad  this run     662    +148.3 ps             547    +153.5 ps
ilkn16_top   this run     2,196  +65.4 ps              71     +202.4 ps
ilkn16_top   probe A      1,225  +54.6 ps              42     +61.8 ps
===========  ===========  =====  ====================  =====  ====================

The flow of run ilkn16-signoff-01 did not count the cells of a pass, so no
figure of the old shift pass is given beyond the three buffers of that
run's miss.

2 The Top's Worst Setup Path
============================

Run ilkn16-signoff-02's worst setup path at the top ran from tx_ingress's
data register to the framer's queue (in_data[210] to queue[5][29], +18.9
ps). Probe A showed the same family at the top of its report, in_data[224]
to queue[8][20] at +46.9 ps, and its stages give the cause::

   u_tx_path.u_ingress.in_data[224]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  0.0697    0.4075
   _42692_/Y (INVx1_ASAP7_75t_SL)                                     0.0096    0.4171
   hold18646/Y (HB1xp67_ASAP7_75t_R)                                  0.0324    0.4495
   hold21204/Y (HB2xp67_ASAP7_75t_R)                                  0.0514    0.5008
   hold23107/Y (HB1xp67_ASAP7_75t_R)                                  0.0355    0.5363
   rebuffer5704/Y (BUFx3_ASAP7_75t_SL)                                0.0325    0.5689

Three hold buffers (119 ps) stand on the register's only net, ahead of the
buffer that splits it between the framer and the channel buffer's write
data pin. The hold path that needs them ends at that pin
(u_chan_buf.g_macro[1].u_sram.u_macro/wdata_in[53] kept +49.3 ps at FF in
the layout), because the memory's input holds 50 ps. The framer's paths
paid the memory's hold. The launch register's clock also arrives 53 ps
after the capture register's, which the clock tree leaves as it is.

At the clock tree stage, before any hold repair, each channel-buffer input
whose net also feeds logic now gets a BUFx2 of its own beside the memory
(171 at the top, 161 left after repair), so the hold cells of that pin
stand on its branch alone. In probe B the layout's in_data to framer paths
went from +54.6 to +97.3 ps, with no hold cell on them, and the sign-off's
worst setup path moved to the framer's own logic (a_contribution[53] to
row_word[198], +47.7 ps). The quad's deskew memories are left as they are,
because the quad's paths keep over 100 ps.

3 The Top's VDD Drop
====================

Probe A's drop map put the worst VDD drop, 1.87%, at two leaf clock
buffers, clkbuf_leaf_189 and clkbuf_leaf_191 at (131.38, 101.79) um, which
share the VDD rail at y = 101.79 um at the east end of their rows, 2 um
from the south channel-buffer column. Along that rail the voltage falls from
0.6975 V at x = 122.8 um to 0.6869 V at the rail's end at 131.9 um, while
the rails above and below stay at 0.697 V. The core's M5 straps stood at
111.97 and 122.77 um; the next VDD strap, at 133.57 um, lies within the
0.5 um halo of the memories' own grid (the memory starts at 134.02 um) and
was cut over the whole column, so those rails were fed from one side, 9 um
away.

Two fixes were laid out. Probe D kept the pitch and shifted the core's
straps so that a pair stands 1.5 um west of the rows' end. Probe C halved
the pitch of the top's core M5 straps to 5.4 um, which halves the longest
run of every rail to a strap and takes under 3% of M5's tracks (M5 usage
38.5% against 38.3% at global route). Both removed the hot spot, and the
worst drop moved to a channel-buffer memory's own supply pins, whose 3 mW
is assumed. Probe C's timing was better (top hold +14.5 ps against +12.3
ps, flat hold +15.1 ps against +11.7 ps), so it was kept::

   before (probe A)  worst cell clkbuf_leaf_189_core_clk (131.38, 101.79)  1.869%
                     worst macro u_chan_buf.g_macro[0].u_sram.u_macro      1.726%
   after (probe C)   worst cell clkbuf_leaf_100_core_clk (131.17, 316.71)  0.806%
                     worst macro u_chan_buf.g_macro[0].u_sram.u_macro      1.726%

The memory's drop comes through its own grid's via stacks to M8 and was
not changed.

Probe C's top hold at FF, +14.5 ps, was 0.2 ps under the +14.7 ps of run
ilkn16-signoff-02. The top's ECO hold margin went from 15 to 17 ps, paid
from the setup that the buffered inputs had freed.

4 Result
========

The figures of run ilkn16-signoff-03 on the layout of these commits are
given in the table below against the RTL freeze (run ilkn16-signoff-02).

=================================  ======================  ======================
Figure                             RTL freeze              This closure
=================================  ======================  ======================
Quad setup, hold (sign-off)        +125.8 ps, +16.7 ps     +126.9 ps, +17.2 ps
Top setup, hold (sign-off)         +18.9 ps, +14.7 ps      +64.3 ps, +17.1 ps
Flat setup at SS, hold at FF       +26.6 ps, +15.2 ps      +49.0 ps, +17.3 ps
Flat setup across quad edges       +121.1 ps, +117.0 ps    +132.5 ps, +113.2 ps
(quad to top, top to quad)
Flat hold across quad edges        +56.5 ps, +40.4 ps      +38.7 ps, +36.5 ps
IR drop, quad VDD and VSS          0.56%, 0.65%            0.56%, 0.64%
IR drop, top VDD and VSS           1.87%, 1.42%            1.73%, 1.42%
Top's worst standard cell, VDD     1.87%                   0.81%
Top placed cells                   52,476                  53,784
Top SLVT share                     7.2%                    9.3%
Top global route overflow          0, 0                    2, 1 (M6)
=================================  ======================  ======================

Every margin that the sign-off and the flat timing judge rose. The flat
hold across the quads' edges fell, to +38.7 and +36.5 ps, and the flat
setup from the top to a quad by 3.8 ps; each stays far above the whole
design's worst, and neither path family is touched by the three fixes,
so the change is the new placement's. The top's extra 1,308 cells are
mostly hold cells (5,030 against 4,193) from the higher hold margin and
the memories' input branches, and the 161 input buffers.

5 Not Checked
=============

The final global route of the top reports one M6 edge at (122.0, 102.0) um,
beside the south channel-buffer column, over its reduced capacity by one
track; the detailed route ended with no violation, and the sign-off's
routing check passed. Probe B had one such edge too, at (122.0, 133.4) um,
and probe A none, so it came with the channel buffer's input buffers. The clock skew of 53 ps between the ingress and framer registers
was not worked on. Probe D's layout was not signed off in full.
