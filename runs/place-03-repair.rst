..
   -----------------------------------------------------------------------------
   place-03-repair.rst : placement with setup sizing, current RTL
   -----------------------------------------------------------------------------

=================================================
Run place-03: placement with setup sizing repair
=================================================

Both levels were synthesized and placed from the RTL of commit c16668e
with the layout stages of commit 629d4dc, at the corner, mode and derates of
run place-01. The figures of this run are the ones the README quotes.

The first placement of this RTL, with repair_design alone, missed by
160.5 ps at the top (TNS -7,121 ps). The worst path ran from the
scheduler's issue_valid to burst_open and the channel buffer's head_side,
about 16 logic cells, and carried several weak cells: an INVxp33 of 96 ps
and NAND2xp33 gates of 80 ps each on a net that repair_design had only
buffered for slew. The previous netlist, of the same logic depth, had
placed at +28.2 ps, so the miss was the cell choice on the path, not its
depth. Placement now ends with a setup repair that sizes, buffers and
swaps threshold flavours only (no restructuring or pin swaps), which keeps
the logic as synthesized, and the slack before it is written to
3_place_before_repair.rpt.

The table below gives the slack before and after that repair.

==========  ====================  ===================  ========  =========  ========  =======  ======
Level       Before repair (ps)    After repair (ps)    Hold      Overflow   Util.     SLVT     Cells
==========  ====================  ===================  ========  =========  ========  =======  ======
ilkn_quad   +47.8 / TNS 0         +65.0 / TNS 0        +6.9      0          53.3%     0.0%     19,557
ilkn_top    -15.7 / TNS -41.5     +36.4 / TNS 0        +21.1     39         77.2%     6.5%     45,162
==========  ====================  ===================  ========  =========  ========  =======  ======

The quad's die is 83.00 x 89.37 um (1.08:1); the top's is
127.98 x 384.48 um (3.00:1), with the quads 8.17 um apart. Synthesis gave
17,917 cells a quad and 34,561 at the top, 106,229 in all. The placed quad
was proved equal to the RTL by the project's placed-netlist equivalence
target, and the placed-design and floorplan checks pass at both levels.

The global route made after placement left 39 gcell edges of the top short
of tracks, all on M2, M4 and M6 in the 1.15 um strip between the die's west
edge and the quads, where the top's lane pins meet the quads' lane pins.
The quad abstract blocks M1 to M6 over the quad, so that strip's gcells
have almost no capacity. It must be cleared before detailed routing, for
example by moving the quads further from the edge or the pins onto a
layer the abstract leaves open. Routing, clock trees, hold repair and
shift-mode timing were not run.
