# ilkn

ilkn is an Interlaken bonded-lane controller for a network processor's
traffic-manager link: 12.5 Gb/s lanes with 64b/67b framing, a 256-bit user bus
with eight channels and in-band flow control, and AHB-Lite registers. It is
built in SystemVerilog for the ASAP7 kit at 1.0 GHz with a yield-approved cell
list, in two levels: `ilkn_top` and four copies of the hardened partition
`ilkn_quad`. After the first synthesis the partition carries three lanes
(12 lanes, 16 SRAMs in all), which brings the block nearest the 113,000 cells
of the requirements (run synth-01, commit 9e093d7).

<img src="runs/signoff-05-ilkn_top.png" alt="ilkn_top routed" width="160">

The picture shows `ilkn_top` routed (run signoff-05, commit ef2b651): the
four quads stacked on the west edge behind the band of lane port buffers,
and the top's logic and channel-buffer macros in the strip east of them.

## Targets and results

The figures below come from run signoff-05: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit dd5755f, in which the
top, whose first run failed on seven pins over the slew limit, was laid out
and signed off again at commit ef2b651 with the quad's layout unchanged, and
the project's own checks and the hand-off followed (its record is in
`runs/`). The testbench figures are those of the sign-off's bench check in
that run. Both levels are signed off: SIGNOFF PASS at the quad and at the
top, and the project's own checks passed. Run release-01, `make signoff`
with the release bars on a clean checkout of commit 1a2eec2, laid out the
same DEF at both levels and gave SIGNOFF PASS at both levels with the same
figures, and the project's own checks passed again.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | quad SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks, the quad's run read by its levels check); with the release bars and the record check, 29 and 30 checks | signoff-05, dd5755f and ef2b651; release-01, 1a2eec2 |
| Setup and hold, func and shift, SS and FF, OCV | 1.0 GHz core, 250 MHz fabric, 200 MHz shift, slack not negative | setup: quad +123.6 ps, top +11.2 ps; hold: quad +17.8 ps, top +14.4 ps | signoff-05, quad dd5755f, top ef2b651 |
| Flat timing of both levels, both modes, SS and FF | slack not negative | setup +5.7 ps at SS, hold +15.1 ps at FF; across the quads' edges setup +5.7 ps quad to top and +9.1 ps top to quad, hold +53.8 and +32.6 ps | flat-02, ef2b651 |
| Netlist check of each level | no instance outside the approved list, SLVT at most 28% | none outside; SLVT quad 0.2%, top 12.5% (routed netlists, also on the hand-off) | signoff-05, ef2b651 |
| Line rate | about three of four bus words a cycle | 11,511 Mb/s per enabled lane, 138,127 Mb/s over 12 lanes | signoff-05 bench workload, ef2b651 |
| Transmit latency | at most 13 cycles | 12 | signoff-05 bench latency, ef2b651 |
| Receive latency | at most 15 cycles | 13 (11 + floor(l/4)) | signoff-05 bench latency, ef2b651 |
| Receive latency constant after lock | spread 0 | 0, mask switches and realignment included | signoff-05 bench latency and mask_switch, ef2b651 |
| Lane disabled under traffic | no lost or repeated word, calendar unbroken | lane 2 disabled and enabled again under traffic, every word and calendar entry checked | signoff-05 bench mask_switch, ef2b651 |
| Coverage of lines and branches | at least 90% | quad 100% of lines and 99.05% of branches, top 99.84% and 99.52% | signoff-05, ef2b651 |
| Cells, block | about 113,000 | 106,420 (4 x 17,914 + 34,764) synthesized, at 3 lanes per quad | signoff-05, ef2b651 |
| Quad outline | square within 1.2:1, at most 7,500 um2 | 83.00 x 89.37 um, 7,417.5 um2, aspect 1.077 | signoff-05, dd5755f |
| Block outline | about 3:1, at most 51,750 um2, channels at most 10 um | 133.92 x 384.48 um, 51,490 um2, 2.87:1, channels 8.17 um | signoff-05, ef2b651 |
| Static IR drop | 1% in a quad, 2% at the top | quad 0.41% VDD, 0.43% VSS; top 1.58% VDD, 1.78% VSS | signoff-05, ef2b651 |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels; the memories are black boxes | signoff-05, ef2b651 |
| Global route before detailed routing | no overflow | 0 edges over capacity at both levels | route-03, ef2b651 |
| CI | about 20 minutes | 13 min 9 s, four lanes side by side, 28 checks passed, the patched design's included (.ci/run, empty HOME, clean clone) | ci-02c, e276aa8 |

## Status

The RTL is frozen at commit fdcf7b1. From that commit on, a change to
`rtl/` needs a reason from a report, a review or a failing test, written in
its commit message; the only one since is the register crossing of commit
00a6b01 (review finding C1).

Closed:

- Specification, interface specification, integration notes and the design
  review table (`doc/`), and Murphi models of the mask switch and the
  receive alignment (`make model`, 255 s at commit d18442d).
- RTL of every unit, the self-checking testbench with twelve runs, and unit
  testbenches of rx_align and of the register crossing. Every serious
  review finding names a run, unit bench case or assertion that CI runs;
  only the hardware race of review case R2 cannot be shown in RTL
  simulation (ilkn Design Review, in `doc/`).
- Both levels from synthesis through scan, floorplan, placement, clock
  trees, routing, an ECO stage on the extracted database and extraction to
  GDS (`flow/`), with the views of each level for each corner and the
  hand-off (`make handoff`). Every port keeps its buffer through every
  repair (run place-04), detailed routing starts from a global route
  without overflow at both levels (run route-03), and the ECO keeps 15 ps
  of hold at both levels (run eco-01), all three on the layout of commit
  ef2b651.
- Both levels are signed off in one clean-checkout run (signoff-05): the
  quad at commit dd5755f and the top, laid out again in that checkout, at
  commit ef2b651, with the quad's layout unchanged. signoff/pending holds
  no row of a sign-off check, only the project's own misses below.
- The project's own checks, run by `make signoff` on the routed netlists:
  the cell list and SLVT cap, a scan shift through every chain at 200 MHz
  (seen to fail on a cut chain), a four-state reset check, flat timing in
  both modes at both corners (run flat-02, commit ef2b651) and the clock
  tree report.
- CI (`make ci`, 13 min 9 s in run ci-02c, commit e276aa8) runs the benches with coverage and
  mutants at both levels, both unit benches, synthesis, the quad's placement
  with its checks and equivalence, the scan and reset checks on the placed
  quad, and the early sign-off of both levels. It also runs the patched
  top of 1.1: its bench with coverage and mutants, both unit benches on the
  patched copy, and the early sign-off of its synthesized netlist.
- Release 1.0 (run release-01, commit 1a2eec2): `make signoff` with the
  release bars on a clean checkout gave SIGNOFF PASS at both levels, the
  project's own checks passed and the hand-off was built.
- Release 1.1 work, the LANE_AHEAD register of review finding M5 as a
  functional ECO on the routed top of 1.0: its plan and review (ilkn ECO
  Plan and ilkn Design Review, section 9, in `doc/`), the RTL and test
  patches in `eco/`, the ECO stage (`flow/eco_patch.tcl`, run eco-02,
  commit b79da36), its sign-off configuration `signoff/ilkn_top_eco.toml`,
  and CI on the patched design beside the released one (run ci-02a, commit
  b79da36). The ECO adds 688 cells to
  the top and moves or removes none, and its top passed the whole sign-off
  with its frozen and goals checks (run signoff-06, commit b79da36). The
  project's own checks passed on its netlist: the cell list, the scan shift
  through every chain (one core chain 56 longer), the four-state reset
  check, and flat timing (+5.4 ps at SS, +15.1 ps hold at FF), in run
  eco-02 at commit b79da36 and again in run release-02 at commit 21599d5.
- The rx_align unit bench of 1.1 checks LANE_AHEAD at every edge against a
  model of the register's rules, and three more hand-made changes of the
  new logic fail it (run bench-05, commit e97f616).
- Release 1.1 (run release-02, commit 21599d5): `make signoff-eco` with the
  release bars on a clean checkout rebuilt release 1.0 unchanged, applied
  the ECO with the same result as run eco-02, gave SIGNOFF PASS at the quad
  and at the ECO's top, passed the project's own checks on the ECO's
  netlist and built the hand-off of 1.1.

Open:

- Release 1.0 has no status bit for a lane 62 or more words ahead (review
  finding M5); its outcome is specified in the ilkn Interface
  Specification, section 4.2. Release 1.1 names such a lane for a lead of
  62 words up to half a metaframe. A larger lead names the lanes behind,
  and a lead of MFL - 61 words or more still aligns one metaframe out of
  step with no bit set, as that section states.
- Three mutants of the top survive, each argued in the testbench
  document (`tb/`), section 5, to change no output. `make mutant-proofs`
  proves the one in rx_framing equal to its RTL; for the other two, in
  tx_cadence and in the channel buffer's read enable, eqcheck gives no
  answer, so their proofs fail (run bench-03, commit 002aa53). They stand
  in `signoff/pending` as the misses `mutant_proof/tx_cadence_167` and
  `mutant_proof/sram_2p_128x64_15`.
- The top's setup margin is thin: +11.2 ps in its sign-off, on the path
  from the framer's row register into quad 3, and +5.7 ps in flat timing,
  on the lane counter read from quad 0 (runs signoff-05 and flat-02, commit
  ef2b651). The ECO of 1.1 takes its top to +6.7 ps and flat timing to +5.4
  ps, because the router's detours around the new wires lengthen the
  framer's paths into quad 3 (runs signoff-06 and eco-02, commit b79da36,
  and release-02, commit 21599d5).
- The crossing bench of 1.1 hangs at hclk 1.1 ns after a core reset pulse
  of 0.6 ns in the released handshake of the slave and csr (ilkn Design
  Review, finding E8). It stands in `signoff/pending` as the miss
  `crossing_bench_eco/hclk_1.1`, and passes at 4.0 ns, the specification's
  period, and at 9.3 ns (run bench-04, and CI run ci-02c at commit
  e276aa8). Release 1.0 has the same handshake. The fix would change the
  released handshake, which the ECO leaves as it is.
- The top bench holds the twelve runs that a bench may have, so its
  lane_ahead run on the patched design is an extra bench, which the
  sign-off runs only in its mutants check and not at a release.
- One hand-made change of the new logic is not caught by the benches: the
  LANE_AHEAD set term without the candidates, which gives the same bits by
  the argument of the testbench document of the patched copy, section 8. A
  proof of that argument gave no answer within 10 minutes (run bench-05,
  commit e97f616). That proof is not part of `make mutant-proofs`.

## Use

The project needs the `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, KLayout for the GDS, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
Verilator, Python 3 and tclsh. The Murphi models need the Debian package
rumur.

| Command | Action |
|---|---|
| `make ci` | The checks that CI runs (the test command) |
| `make signoff` | Both levels from a clean build to GDS, the whole sign-off run of each, the project's own checks and the hand-off views (outside CI; 8 minutes of layout and 94 of sign-off, checks and hand-off in run release-01, commit 1a2eec2) |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` |
| `make signoff SIGNOFF_FLAGS=--release` | The same with the release bars, which admit no open item (it cannot renew `runs/signoff.csv`) |
| `make gds-quad gds-top` | Each level to GDS (8 minutes for both at the default thread counts in run release-01, commit 1a2eec2) |
| `make handoff` | The hand-off of both levels in `build/handoff`, from the routed build, with the netlists checked against the approved cell list (3 minutes after the layout in run release-01, commit 1a2eec2) |
| `make model` | Both Murphi models (255 s with two threads at commit d18442d, outside CI) |
| `make signoff-eco` | Release 1.1: release 1.0 to GDS, the LANE_AHEAD ECO on its routed top, the whole sign-off of the ECO's top (`signoff/ilkn_top_eco.toml`) after the quad's, the project's own checks on the ECO's netlist and the hand-off of 1.1 in `build/handoff_eco` (outside CI; 57 minutes with eight sign-off jobs in run release-02, commit 21599d5) |
| `make eco-source` | The patched copy of `rtl/` and `tb/` in `build/eco/src`, from the patches in `eco/` |
| `make gds-top-eco` | The ECO's top to GDS and views, from release 1.0's routed top (run eco-02, commit b79da36; 5 minutes in run release-02, commit 21599d5) |
| `make mutant-proofs` | Equivalence proofs of the surviving mutants (15 minutes with four jobs in run bench-03, commit 002aa53, outside CI; two of three give no answer, so it fails) |

Thread counts are set with `LAYOUT_THREADS`, `PLACE_THREADS` and
`SYNTH_THREADS`. Results go to `build/`. `runs/` keeps the table of runs and
a record of each run that decided something.

The hand-off holds, for each level, the GDS, the LEF abstract, Liberty at
SS, TT and FF, the routed netlist, the SPEF, the SDC of the func and shift
modes at each corner, which needs no file outside the hand-off, and the
cell-list script with the list it cuts. The top's folder also holds the
quad's views that its sign-off read. What each view rests on is given in
the ilkn Integration Notes, section 2, which the hand-off carries as its
README.

## Release

Release 1.0 is the hand-off built by run release-01. A fresh clone of
commit 1a2eec2 was laid out to GDS, and `make signoff
SIGNOFF_FLAGS=--release` then ran the whole sign-off of each level with the
release bars, which admit no open item, the project's own checks and `make
handoff`. Its layout is identical to that of run signoff-05, and its
sign-off figures equal those of `runs/signoff.csv`.

| Item | Value |
|---|---|
| Release | 1.0 |
| Commit | 1a2eec2 |
| Sign-off run | release-01: SIGNOFF PASS ilkn_quad (29 checks), SIGNOFF PASS ilkn_top (30 checks), six of the project's own checks passed |
| Hand-off | `build/handoff`: for each level the GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, SDC of func and shift at each corner, and the cell-list script with its list; the quad's views in the top's folder; the integration notes as `README.rst`, both specifications, `BUILD` and `SHA256SUMS` (checksums in the record of release-01) |
| Open items | none in `signoff/pending`; the weaknesses listed under Open above stay |

Release 1.1 adds the LANE_AHEAD register (ilkn Interface Specification,
section 4.2) to release 1.0 as a functional ECO on the routed top, and is
the hand-off built by run release-02. A fresh clone of commit 21599d5 was
built by `make signoff-eco SIGNOFF_FLAGS=--release`, which laid out release
1.0 again, applied the ECO, ran the whole sign-off of the quad and of the
ECO's top with the release bars, the project's own checks on the ECO's
netlist and the hand-off. Release 1.0's layout and the ECO's came out
identical to those of runs signoff-05 and eco-02. `make signoff` and `make
handoff` still build release 1.0.

| Item | Value |
|---|---|
| Release | 1.1 |
| Commit | 21599d5 |
| Sign-off run | release-02: SIGNOFF PASS ilkn_quad (29 checks), SIGNOFF PASS ilkn_top_eco (31 checks, frozen and goals included), four of the project's own checks on the ECO's netlist passed |
| ECO | 688 cells added (goal 800), 0 moved or removed, 10 resized, 3,570 nets routed again (goal 4,500); top setup +11.2 to +6.7 ps and hold +14.4 ps before and after in sign-off; flat setup +5.7 to +5.4 ps and hold +15.1 ps before and after (before: runs signoff-05 and flat-02, commit ef2b651; after: runs signoff-06 and eco-02, commit b79da36, and release-02, commit 21599d5) |
| Hand-off | `build/handoff_eco`: the quad's views of release 1.0 and the ECO top's views, in the layout of release 1.0's hand-off (checksums in the record of release-02) |
| Open items | three rows in `signoff/pending`, none of them a sign-off check: `crossing_bench_eco/hclk_1.1` (the crossing bench of 1.1 hangs at hclk 1.1 ns, review finding E8), `mutant_proof/tx_cadence_167` and `mutant_proof/sram_2p_128x64_15` (their equivalence proofs give no answer); the weaknesses listed under Open above stay |
