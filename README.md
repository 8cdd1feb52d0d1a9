# ilkn

ilkn is an Interlaken bonded-lane controller for a network processor's
traffic-manager link: 16 lanes of 12.5 Gb/s with 64b/67b framing, a 256-bit
user bus with eight channels and in-band flow control, and AHB-Lite
registers. It is built in SystemVerilog for the ASAP7 kit at 1.0 GHz with a
yield-approved cell list, in two levels: `ilkn16_top` and four copies of the
hardened partition `ilkn16_quad`, each with four lanes and four deskew
SRAMs, and four channel-buffer SRAMs at the top (20 in all). This design,
ilkn16, was released as 2.0. Releases 1.0 and 1.1, at three lanes per quad
(12 lanes, 16 SRAMs), are rebuilt from their own commits (see Releases
below).

Main carries release 2.0 with six RTL mends to faults found at its ports
after the release (run bench-07, commits fc42504 and 6a2c7e0). The block was
laid out anew from the mended RTL and signed off by run ilkn16-signoff-04:
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 633c95c
with an empty build folder and HOME, in 32 minutes. Both levels give SIGNOFF
PASS, and the project's own checks, flat timing and the hand-off pass. This
build is not a release. A later testbench change (run bench-08, commit
7768a40) changed no RTL or layout file, and CI passes on it and on the
records' commit f68763a (run ilkn16-ci-05).

<img src="runs/ilkn16-signoff-04-ilkn16_top.png" alt="ilkn16_top routed" width="160">

The picture shows `ilkn16_top` routed (run ilkn16-signoff-04, commit
633c95c): the four quads stacked on the west edge behind the band of lane
port buffers, and the top's logic in the strip east of them, with the two
columns of channel-buffer SRAMs beside the user pins.

## Targets and results

The figures below come from run ilkn16-signoff-04 on commit 633c95c, which
renewed `runs/signoff.csv`. Its quad is release 2.0's, byte for byte in the
final DEF, and its top is a new layout of the mended RTL with the flow of
release 2.0 and the ECO's wire repeaters (commit 2d04d4b). The testbench
figures are those of the sign-off's bench check.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS ilkn16_quad (28 checks) and SIGNOFF PASS ilkn16_top (29 checks), the lock check passing and the quad's run read by the top's levels check; not run with the release bars | ilkn16-signoff-04, 633c95c |
| Setup and hold, func and shift, SS and FF, OCV | 1.0 GHz core, 250 MHz fabric, 200 MHz shift, slack not negative | setup: quad +126.9 ps, top +66.2 ps; hold: quad +17.2 ps, top +18.6 ps (release 2.0: +126.9, +64.3, +17.2, +17.1) | ilkn16-signoff-04, 633c95c (release 2.0: release-03, 499a325) |
| Flat timing of both levels, both modes, SS and FF | slack not negative | setup +67.8 ps at SS, hold +17.3 ps at FF; across the quads' edges setup +121.3 ps quad to top and +118.0 ps top to quad, hold +52.2 and +30.1 ps | ilkn16-signoff-04, 633c95c |
| Netlist check of each level | no instance outside the approved list, SLVT at most 28% | none outside; SLVT quad 2.6%, top 9.1% (routed netlists, also on the hand-off) | ilkn16-signoff-04, 633c95c |
| Line rate | about three of four bus words a cycle; at least 11,400 Mb/s per lane with all 16 lanes | 11,555 Mb/s per lane, 184,875 Mb/s over 16 lanes | ilkn16-signoff-04 bench workload, 633c95c |
| Transmit latency | at most 13 cycles | 12 | ilkn16-signoff-04 bench latency, 633c95c |
| Receive latency | at most 15 cycles | 14 (11 + floor(l/4), lane 15 last) | ilkn16-signoff-04 bench latency, 633c95c |
| Receive latency constant after lock | spread 0 | 0, mask switches and realignment included | ilkn16-signoff-04 bench latency and mask_switch, 633c95c |
| Lane disabled under traffic | no lost or repeated word, calendar unbroken | lanes 0, 5, 10 and 15 switched under traffic, then all four lanes of quad 3; rows of 13, 14 and 15 lanes; every word and calendar entry checked | ilkn16-signoff-04 bench mask_switch and extra bench short_groups, 633c95c |
| Coverage of lines and branches | at least 90% | quad 100% of lines and 99.05% of branches, top 99.85% and 99.54% | ilkn16-signoff-04, 633c95c |
| Mutants caught | at least 85% of 30 and 70% of 20 | quad 30 of 30 and 20 of 20, top 28 of 30 and 19 of 20; two top survivors proved to change no output, and the third (the crossing's flush held at 0) caught by the netlist reset check | ilkn16-signoff-04, 633c95c; proofs bench-06; `make mutant-xcheck` |
| Cells, block | about 113,000, 20 SRAMs | 131,522 (4 x 23,842 + 36,154) synthesized, with 20 SRAMs, 16% over the requirements' estimate, against the plan's corrected 131,000 | ilkn16-signoff-04, 633c95c |
| Quad outline | square within 1.2:1, at 52%; die at most 9,950 um2 | 99.09 x 99.36 um, 9,845.6 um2, aspect 1.003; core sized at 52%, 55.7% routed | ilkn16-signoff-04, 633c95c |
| Block outline | about 3:1, channels at most 10 um; die at most 62,450 um2 | 145.64 x 424.44 um, 61,815 um2, 2.91:1, channels 8.17 um | ilkn16-signoff-04, 633c95c |
| Static IR drop | 1% in a quad, 2% at the top | quad 0.56% VDD, 0.64% VSS; top 1.73% VDD at a channel-buffer SRAM's own pins, 1.42% VSS; worst standard cell 1.01% of each | ilkn16-signoff-04, 633c95c |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels on the windows drawn (36 of 100 of the quad's, 129 of 645 of the top's); the memories are black boxes | ilkn16-signoff-04, 633c95c |
| Global route before detailed routing | no overflow | quad 0; top two M6 edges at the first global route and one at the second, each one track over its reduced capacity; detailed routing ends with no violation | ilkn16-signoff-04, 633c95c (route logs) |
| CI | about 20 minutes | 10 min 39 s alone, 25 checks passed (.ci/run, empty HOME, clean clone); 10 min 58 s on f68763a | ilkn16-ci-05, 7768a40 and f68763a |

## Status

Release 2.0 is commit 499a325, signed off at both levels with the release
bars by run release-03 on a clean checkout. Main is that release with six
RTL mends, signed off without the release bars by run ilkn16-signoff-04.

The RTL was frozen at commit c077e5b. After release 2.0, six faults found
at the block's ports against its documents changed `rtl/`, each with its
failing test named in its commit (commits d765871, cdf7bbf, 8d8d3a2,
d4403ef, 390d529 and 8dc74a9, run bench-07). A change to `rtl/` still needs
a reason from a report, a review or a failing test, written in its commit
message. The outline stands in the locked limits as a die area goal of each
level (at most 9,950 um2 for the quad and 62,450 um2 for the top), and the
new layout kept it.

Closed:

- The plan of the derivative (ilkn16 Plan, in `doc/`) and its review, with
  each finding and layout finding in the design review table (ilkn Design
  Review, section 10, rows D1 to D12), and the review of the hand-off as a
  chip team reads it (section 11, rows H1 to H12), each row with its fix.
- RTL at LANES_PER_QUAD = 4, every unit at full width, and the toggle
  handshake of the register crossing (review finding E8), which answers
  every request once, also while the core is in reset.
- Six faults at the ports of release 2.0, each mended and tested (run
  bench-07): us_tx_ready falling with room left after a buffer pointer's
  wrap; the alignment window opening at an edge at which a lane's count
  becomes full; a quad's mask report lost in the edge of a lower quad's; a
  short core reset inside an AHB reset repeating the last write, so that
  the two resets now need no rule of order or length; the core's answer
  registers deciding from the reset separately, now from one register; and
  ahb_hreadyout low at power-up while hresetn is low.
- A lost reset of us_rx_valid: reset_core now asserts the core reset only
  in a cycle with receive words at the user port, and fails on rx_deframer
  with that reset removed (run bench-08, commit 7768a40).
- The top testbench's twelve runs with the channel room check in each, the
  extra bench's lane_ahead, short_groups and channel_room runs, both unit
  benches and the counter bench, whose saturation run carries
  CRC24_ERRORS and all 80 lane counters to their ceiling from start values
  deposited just below it (testbench document in `tb/`, section 10). The
  crossing bench passes at hclk 1.1, 4.0 and 9.3 ns with its reset pairs,
  answering edges and power-up runs, and `make csr-answer-check` traces the
  core reset into the answer registers after synthesis (runs bench-07
  and ilkn16-ci-04, commit b39a227).
- Mutants drawn at both levels. The quad catches all 30. Of the top's
  survivors, the channel buffer's read enable stuck at 1 and tx_cadence's
  switch strobe stuck at 1 are proved to change no output by `make
  mutant-proofs` (run bench-06, commit f3739d6), and the crossing's flush held at 0, which
  in two-state simulation changes only when the first transfer after both
  resets ends, makes the netlist reset check fail (`make mutant-xcheck`,
  run ilkn16-signoff-04, on the build of commit 633c95c). `signoff/pending`
  holds no row.
- Layout closure at the frozen outline (run ilkn16-close-01, commits
  89798cb, 852b735 and 70712d4), and the new top of the mended RTL (run
  ilkn16-signoff-04), whose ECO now puts a repeater every 100 um on a long
  wire left by a port buffer returned to its pin or by a slew repair.
- Sign-off of both levels (run ilkn16-signoff-04, which renewed
  `runs/signoff.csv`), with the project's own checks and flat timing of the
  block with its four quads; release 2.0 from a clean checkout of commit
  499a325 with the release bars (run release-03).
- The hand-off in `build/handoff_ilkn16`, whose shift SDC holds the scan
  flip-flops' enables so that OpenSTA clocks every register, and which
  `make handoff` reads into OpenSTA for each level and mode. The
  integration notes describe ilkn16 and its views, the power and IR model,
  DRC's share and the memories' estimates.
- CI (`make ci`) runs the derivative's benches with coverage and mutants
  at both levels, the unit benches, the answer register check and the
  counter bench, synthesis, the quad's placement with its checks and
  equivalence, the scan and reset checks on the placed quad, and the early
  sign-off of both levels.
- Releases 1.0 and 1.1 rebuilt from main with final DEFs equal to those of
  their release runs (runs rebuild-01, rebuild-02 and, from release 2.0's
  commit, rebuild-04), and release 1.1 signed off again from main (run
  rebuild-03).

Open:

- The memories are the kit's fake register files: typical-only timing with a
  10% derate, assumed power in the IR drop, no layout, black boxes in DRC
  and LVS, so those figures are estimates. The top's worst drop, 1.73%, is
  at a channel-buffer memory's own pins and rests on its assumed 3 mW (run
  ilkn16-signoff-04, commit 633c95c). The DRC deck ran on a drawn share of
  each die's windows (36 of 100 in the quad, 129 of 645 at the top, run
  ilkn16-signoff-04, commit 633c95c).
- The saturation run needs a deposit inside the design, so it runs in the
  counter bench and CI, not in the sign-off, whose coverage still lists
  csr.sv and lane_counters.sv lines of the counters' ceiling as not
  covered. A COUNTER_CLEAR in the cycle of an event at the ceiling is not
  tried.
- The AHB slave's two start flops, which hresetn clears, stand in the
  sign-off as a crossing taken on its reason and not verified by
  structure. Under both resets the slave clears the held write flag while
  a request may still be in flight, so that request takes either value
  and is performed once or not at all; the core uses the flag four
  core_clk edges after it takes it (ilkn Interface Specification, section
  4.3). The crossing bench shows neither reset skew nor metastability.
- reset_core does not require a packet delimiter at the user port when the
  core reset asserts. With the reset of us_rx_sop, us_rx_eop or us_rx_err
  removed, one at a time, reset_core still passes; the other runs were not
  tried on them (run bench-08).
- The channel room check bounds the buffer's beats from above by those not
  yet on the lanes, so it misses a ready that falls only a few beats early
  and cannot fire while every channel's ready is low (run bench-07, commit
  fc42504).
- A lane 62 or more words ahead of the others keeps the link from aligning.
  LANE_AHEAD names the leading lanes only while their round closes within
  half a metaframe (62 and 63 words at MFL 128), and the lanes behind
  beyond that, so a lane 64 to 66 words ahead at MFL 128 sets the bits of
  the other 15 lanes; from MFL - 61 words on the link aligns with that lane
  one metaframe out of step and no bit is set (ilkn Interface
  Specification, section 4.2), as in release 1.1.
- The top's final global route leaves one M6 edge over its reduced
  capacity by one track; detailed routing ends clean (run
  ilkn16-signoff-04, commit 633c95c).
- The hand-off SDCs were read into OpenSTA only. Their query forms
  (`-filter`, `all_inputs -no_clocks`) were not tried in another timer.
- The benches were not run at LANES_PER_QUAD = 3 with the sign-off's
  bench; in scratch copies the top bench's model_check run fails there,
  since its reference vectors are those of 16 lanes (run bench-07, commit
  fc42504).
- Releases 1.0 and 1.1 keep the crossing hang of review finding E8, which
  is fixed only in ilkn16, and release 1.0 has no LANE_AHEAD register.
  `make release-1.0` was not run from main, so release 1.0's top was laid
  out again but not signed off again. Release 2.0 keeps the six faults of
  run bench-07.

## Use

The project needs the `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, KLayout for the GDS, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
Verilator, Python 3 and tclsh. The Murphi models need the Debian package
rumur.

| Command | Action |
|---|---|
| `make ci` | The checks that CI runs (the test command) |
| `make signoff` | Both levels of ilkn16 from a clean build to GDS, the whole sign-off run of each, the project's own checks and the hand-off views (outside CI; 32 minutes from an empty build with twelve sign-off jobs, run ilkn16-signoff-04 on commit 633c95c) |
| `make signoff SIGNOFF_FLAGS=--release` | The same with the release bars, which admit no open item; the hand-off's BUILD note then names the release in the Makefile's `RELEASE_VERSION`, which is still 2.0 (commit 499a325) and must be set before a new release |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` |
| `make gds-quad gds-top` | Each level to GDS (3 minutes for the quad and 7 for the top in run ilkn16-signoff-02, commit 6ac7558) |
| `make handoff` | The hand-off of both levels in `build/handoff_ilkn16`, from the routed build, with the netlists checked against the approved cell list and each SDC read alone into OpenSTA, which must clock every endpoint |
| `make handoff-sta-bad` | Passes only if that OpenSTA check fails on the quad's shift SDC with scan_en held at its port |
| `make strip-utilization` | The utilization of the top's strip east of the quads after placement and after the final stage (run ilkn16-signoff-02, commit 6ac7558) |
| `make model` | Both Murphi models (255 s with two threads at commit d18442d, outside CI) |
| `make mutant-proofs` | Equivalence proofs of the top's surviving mutants and their controls, with the relation of each argument given to the checker (outside CI; 2 min 35 s one proof at a time with four threads, run bench-06) |
| `make counter-bench` | The saturation run of the error counters, in the simulator, from start values deposited in the design (in CI; 14 s in run ilkn16-ci-03) |
| `make crossing-bench`, `make csr-answer-check` | The register crossing bench at hclk 4.0, 1.1 and 9.3 ns with its power-up runs, and the trace of the core reset into csr's answer registers after synthesis (both in CI; 21 s and under a second in run ilkn16-ci-04, commit b39a227) |
| `make mutant-xcheck` | The netlist reset check on the top synthesized with its surviving mutant `ahb_slave.sv:101`, which must fail (outside CI; 12 s in run ilkn16-signoff-04, on the build of commit 633c95c) |
| `make release-1.0` | Release 1.0 from its commit 1a2eec2 in `build/release-1.0/tree`: its `make signoff` with the release bars and its hand-off |
| `make release-1.1` | Release 1.1 from its commit 21599d5 in `build/release-1.1/tree`: its `make signoff-eco` with the release bars and its hand-off (114 minutes in run rebuild-03, beside CI) |
| `make release-1.0-layout`, `make release-1.1-layout` | The release's final databases only, with each final DEF compared to the MD5 of its release run (runs rebuild-01, rebuild-02 and rebuild-04: 5 to 15 minutes each, every DEF equal) |

Thread counts are set with `LAYOUT_THREADS`, `PLACE_THREADS` and
`SYNTH_THREADS`. Results go to `build/`. `runs/` keeps the table of runs and
a record of each run that decided something.

The hand-off holds, for each level, the GDS, the LEF abstract, Liberty at
SS, TT and FF, the routed netlist, the SPEF, the SDC of the func and shift
modes at each corner, and the cell-list script with the list it cuts. What
each view rests on, and what the derivative changes for the chip, is given
in the ilkn16 Integration Notes (sections 2 and 10), which the hand-off
carries as its README.

## Releases

Every release was signed off at every level with the release bars, which
admit no open item, on a clean checkout of its commit. Releases 1.0 and 1.1
have three lanes per quad; their sources are those of their commits, which
main does not change.

| Item | Release 1.0 | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Commit | 1a2eec2 | 21599d5 | 499a325 |
| Content | 12 lanes, 16 SRAMs; `ilkn_top` and four `ilkn_quad` | 1.0 with the LANE_AHEAD register as a functional ECO on the routed top (688 cells added, none moved or removed) | ilkn16: 16 lanes, 20 SRAMs; `ilkn16_top` and four `ilkn16_quad`, with the toggle handshake of the register crossing |
| Sign-off run | release-01: SIGNOFF PASS ilkn_quad (29 checks), SIGNOFF PASS ilkn_top (30 checks), the project's own checks passed | release-02: SIGNOFF PASS ilkn_quad (29 checks), SIGNOFF PASS ilkn_top_eco (31 checks), the project's own checks passed on the ECO's netlist | release-03: SIGNOFF PASS ilkn16_quad (29 checks), SIGNOFF PASS ilkn16_top (30 checks), the project's own checks and flat timing passed |
| Top setup and hold in sign-off | +11.2 ps, +14.4 ps | +6.7 ps, +14.4 ps | +64.3 ps, +17.1 ps |
| Open at release | none in its pending list | the crossing bench hangs at hclk 1.1 ns (review finding E8, fixed in ilkn16 only); two mutant proofs give no answer | none in its pending list; the estimates of the memories and DRC's share of windows, saturation outside the sign-off's coverage, the chip's reset rule, the LANE_AHEAD limit and one M6 edge of the top's global route. Six port faults were found after the release and are mended on main only (run bench-07, commits fc42504 and 6a2c7e0) |
| Rebuilt from main | `make release-1.0`, or `make release-1.0-layout` for the DEFs alone (runs rebuild-01, rebuild-02 and rebuild-04) | `make release-1.1` (run rebuild-03), or `make release-1.1-layout` (runs rebuild-01, rebuild-02 and rebuild-04) | `make signoff SIGNOFF_FLAGS=--release` on a checkout of its commit |
