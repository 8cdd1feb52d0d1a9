..
   -----------------------------------------------------------------------------
   place-01-first.rst : first placement of both levels
   -----------------------------------------------------------------------------

=========================================
Run place-01: first placement, four lanes
=========================================

The first placement ran at four lanes per quad on the netlists of commit
1e1d394, with the floorplan, scan swap and placement stages of commit
140fda7 and placement repair limited to repair_design. Timing is at the slow
corner (SS, 0.63 V, 100 C) in func mode with 5% derates, 30 ps setup
uncertainty and ideal clocks.

==========  ========  =========  ========  =========  ========  =======
Level       WNS (ps)  TNS (ps)   Hold      Overflow   Util.     SLVT
==========  ========  =========  ========  =========  ========  =======
ilkn_quad   +14.4     0          +10.9     0          53.5%     1.3%
ilkn_top    -120.6    -1487.8    +19.6     1          78.1%     12.0%
==========  ========  =========  ========  =========  ========  =======

The top's four worst paths all had RTL causes.

- core_rst_n to the cadence's group_size (-120.6 ps). Synthesis had merged
  the reset synchronizer's test-mode mux into an OA222, so case analysis on
  test_mode could not cut the raw reset port from the synchronous reset
  fanout.
- tx_mask_active to the cadence's group count (-56.0 ps), about 25 levels:
  a count of mask bits followed by arithmetic in one cycle.
- The framer's row word to u_quad3/tq_tx_word (-49.3 ps). The quad put an
  XOR and a per-byte bit count in front of its holding register and asked
  534 ps of setup at the pin, while the word travels about 490 ps from the
  hub at mid-height to the north quad.
- The ingress write pointer to the framer's word count (-49.0 ps).

Commit bb78b26 answered each in the RTL: the holding register now loads
straight from the pin with the scrambler and byte counts after it, the lane
count is computed a cycle ahead of the mask switch, the scheduler keeps a
has-beat flag per channel, the framer keeps a wrapped read index per window
slot, and the synchronizer's bypass is one AO21 kit cell inside the
reset_sync wrapper. Run place-02 places the result.

The quad's worst path (+14.4 ps) was a lane counter's 32-bit increment.
Routing, clock tree, hold repair and shift mode were not run.
