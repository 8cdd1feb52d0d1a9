# ilkn

ilkn is an Interlaken bonded-lane controller for a network processor's
traffic-manager link: 16 lanes of 12.5 Gb/s with 64b/67b framing, a 256-bit
user bus with eight channels and in-band flow control, and AHB-Lite
registers. It is built in SystemVerilog for the ASAP7 kit at 1.0 GHz with a
yield-approved cell list, in two levels: `ilkn16_top` and four copies of the
hardened partition `ilkn16_quad`, each with four lanes and four deskew
SRAMs, and four channel-buffer SRAMs at the top (20 in all). This is the
derivative ilkn16, at the planned four lanes per quad, the only size at
which the link carries the full line rate of the requirements. Releases
1.0 and 1.1, at three lanes per quad (12 lanes, 16 SRAMs), are rebuilt from
their own commits (see Releases below).

<img src="runs/ilkn16-signoff-02-ilkn16_top.png" alt="ilkn16_top routed" width="160">

The picture shows `ilkn16_top` routed (run ilkn16-signoff-02, commit
6ac7558): the four quads stacked on the west edge behind the band of lane
port buffers, and the top's logic in the strip east of them, with the two
columns of channel-buffer SRAMs beside the user pins.

## Targets and results

The figures below come from run ilkn16-signoff-02: `make -k signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 6ac7558, whose RTL is
that of the RTL freeze (commit c077e5b). The testbench figures are those of
the sign-off's bench check in that run. Both levels give SIGNOFF PASS,
and the project's own checks pass (cell list, scan shift, four-state reset
check, flat timing and clock report). The derivative is not released: its
outline is not yet in the locked limits, and the release bars were not
run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | quad SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks, the quad's run read by its levels check); the record check is not applicable in a run that renews `runs/signoff.csv` | ilkn16-signoff-02, 6ac7558 |
| Setup and hold, func and shift, SS and FF, OCV | 1.0 GHz core, 250 MHz fabric, 200 MHz shift, slack not negative | setup: quad +125.8 ps, top +18.9 ps; hold: quad +16.7 ps, top +14.7 ps | ilkn16-signoff-02, 6ac7558 |
| Placed timing, SS, ideal clocks | within about 5% of the period | setup: quad +76.3 ps, top +65.4 ps; hold: quad +10.9 ps, top +21.0 ps (the layout's own figures) | ilkn16-signoff-02, 6ac7558 |
| Flat timing of both levels, both modes, SS and FF | slack not negative | setup +26.6 ps at SS, hold +15.2 ps at FF; across the quads' edges setup +121.1 ps quad to top and +117.0 ps top to quad, hold +56.5 and +40.4 ps | ilkn16-signoff-02, 6ac7558 |
| Netlist check of each level | no instance outside the approved list, SLVT at most 28% | none outside; SLVT quad 2.6%, top 7.2% (routed netlists, also on the hand-off) | ilkn16-signoff-02, 6ac7558 |
| Line rate | about three of four bus words a cycle; at least 11,400 Mb/s per lane with all 16 lanes | 11,555 Mb/s per lane, 184,875 Mb/s over 16 lanes | ilkn16-signoff-02 bench workload, 6ac7558 |
| Transmit latency | at most 13 cycles | 12 | ilkn16-signoff-02 bench latency, 6ac7558 |
| Receive latency | at most 15 cycles | 14 (11 + floor(l/4), lane 15 last) | ilkn16-signoff-02 bench latency, 6ac7558 |
| Receive latency constant after lock | spread 0 | 0, mask switches and realignment included | ilkn16-signoff-02 bench latency and mask_switch, 6ac7558 |
| Lane disabled under traffic | no lost or repeated word, calendar unbroken | lanes 0, 5, 10 and 15 switched under traffic, then all four lanes of quad 3; every word and calendar entry checked | ilkn16-signoff-02 bench mask_switch, 6ac7558 |
| Coverage of lines and branches | at least 90% | quad 100% of lines and 99.05% of branches, top 99.84% and 99.53% | ilkn16-signoff-02, 6ac7558 |
| Cells, block | about 113,000, 20 SRAMs | 131,359 (4 x 23,842 + 35,991) synthesized at 4 lanes per quad, with 20 SRAMs, 16% over the requirements' estimate, against the plan's corrected 131,000; 131,678 at the first synthesis | ilkn16-signoff-02, 6ac7558; ilkn16-synth-01, quad 5f5f585 and top 4d9215a |
| Quad outline | square within 1.2:1, at 52% | 99.09 x 99.36 um, 9,845.6 um2, aspect 1.003; core sized at 52%, 53.7% placed and 55.6% routed | ilkn16-signoff-02, 6ac7558 |
| Block outline | about 3:1, channels at most 10 um | 145.64 x 424.44 um, 61,815 um2, 2.91:1 (goal 2.85 to 3.15), channels 8.17 um; strip east of the quads 38.4 um from the quads' edge, their 2 um halo included, 45.3% utilized at placement and 45.1% routed | ilkn16-signoff-02, 6ac7558 |
| Static IR drop | 1% in a quad, 2% at the top | quad 0.56% VDD, 0.65% VSS; top 1.87% VDD, 1.42% VSS | ilkn16-signoff-02, 6ac7558 |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels; the memories are black boxes | ilkn16-signoff-02, 6ac7558 |
| Global route before detailed routing | no overflow | 0 edges over capacity at both levels | ilkn16-signoff-02, 6ac7558 |
| CI | about 20 minutes | 14 min 14 s to 15 min 56 s, three lanes side by side, 23 checks passed (.ci/run, empty HOME, clean clone) | ilkn16-ci-02, 6ac7558 to fe8315d |

## Status

The derivative's RTL is frozen at commit c077e5b, the last change to
`rtl/`, after its first full pass (runs ilkn16-signoff-01 at commit b9f6d3a
and ilkn16-signoff-02 at commit 6ac7558). From that commit on, a change to
`rtl/` needs a reason from a report, a review or a failing test, written in
its commit message. Its closure and release are the next work, once its
outline stands in the locked limits.

Closed:

- The plan of the derivative (ilkn16 Plan, in `doc/`) and its review, with
  each finding and layout finding in the design review table (ilkn Design
  Review, section 10, rows D1 to D12). The specification, the interface
  specification and the integration notes each give what differs from
  release 1.x in one table.
- RTL at LANES_PER_QUAD = 4, every unit at full width, and the toggle
  handshake of the register crossing (review finding E8), which answers
  every request once, also while the core is in reset.
- The top testbench's twelve runs, the lane_ahead run and both unit benches
  at 16 lanes. The crossing bench passes at hclk 1.1, 4.0 and 9.3 ns, and
  its reset phase trials fail on release 1.1's handshake.
- Mutants drawn on the derivative at both levels in CI; the quad catches
  all 30, and each new survivor got a better test (testbench document in
  `tb/`, section 5).
- First synthesis (run ilkn16-synth-01), the floorplans derived from the
  netlist, the signal wire estimate measured on release 1.x's routed top
  (run ilkn16-wire-01), layout buffers counted by reason at every stage,
  and both levels through scan, placement, clock trees, routing without
  global-route overflow, the ECO stage and GDS (runs ilkn16-layout-01,
  ilkn16-place-01, ilkn16-route-01).
- Two sign-off runs of both levels, the first at commit b9f6d3a with six
  failures at the top (run ilkn16-signoff-01), the second at the RTL
  freeze with SIGNOFF PASS at both levels (run ilkn16-signoff-02), each
  with the project's own checks and flat timing of the block and its four
  quads.
- CI (`make ci`, 14 min 44 s in run ilkn16-ci-02) runs the derivative's
  benches with coverage and mutants at both levels, both unit benches,
  synthesis, the quad's placement with its checks and equivalence, the scan
  and reset checks on the placed quad, and the early sign-off of both
  levels. Release 1.x's benches left CI, because the releases are built
  from their own commits, whose sources main does not change.
- Releases 1.0 and 1.1 rebuilt from main with final DEFs equal to those of
  their release runs (runs rebuild-01 and rebuild-02), and release 1.1
  signed off again from main by `make release-1.1` with the release bars,
  SIGNOFF PASS at the quad and the ECO's top and the same figures and
  views as run release-02 (run rebuild-03, 114 minutes).

Open:

- Release of the derivative: its outline is to stand in the locked limits
  before its closure and release, and the release bars were not run on it.
- Thin margins at the top: setup +18.9 ps in its sign-off, from
  tx_ingress's data register to the framer's queue, and +26.6 ps in flat
  timing; the VDD drop is 1.87% of the top's 2% share (run
  ilkn16-signoff-02).
- The flow's shift pass repairs hold with only the shift mode loaded, so
  its buffers are not held to func setup. In run ilkn16-signoff-01 three of
  them made the top miss setup by 5.3 ps on a user port path; the layout of
  commit 6efd5e8 no longer shows it, but the flow is not changed.
- Two mutants of the top survive, as in release 1.x: the channel buffer's
  read enable stuck at 1 (sram_2p_128x64.sv line 15) and tx_cadence's
  switch strobe stuck at 1 (tx_cadence.sv line 167), each argued in the
  testbench document (`tb/`, section 5) to change no output. The sign-off's
  mutants check passes with them (29 of 30, 19 of 20), but `make
  mutant-proofs` gets no answer from eqcheck on their proofs after 10 and
  14 minutes (run bench-03, commit 002aa53), so they stand in
  `signoff/pending` as the misses `mutant_proof/tx_cadence_167` and
  `mutant_proof/sram_2p_128x64_15`. The proofs were not run again on the
  derivative.
- Not covered by the benches: the saturation of the CRC24 error counter and
  of the lane counters (csr.sv lines 284 and 285, lane_counters.sv line 28).
  The fabric_races run clears the counters while events count, and checks
  the count only between the bounds of the clearing access.
- No run enables exactly 13 lanes, at which the last group of a row has one
  word (review row D6); the admission rule is stated for it and the RTL
  takes the group's size for any lane count.
- When hresetn is asserted with or shortly after core_rst_n, both must be
  held together for at least 5 hclk cycles, or the core can perform the
  last access again (ilkn Interface Specification, section 4.3). The chip's
  reset controller must meet this rule, and the block does not check it.
- The memories are the kit's fake register files: typical-only timing with
  a 10% derate, assumed power in the IR drop, black boxes in DRC and LVS,
  so those figures are estimates. The DRC deck ran on a drawn share of
  each die's windows (36 of 100 in the quad, 129 of 645 at the top).
- A lane 62 or more words ahead of the others keeps the link from aligning.
  LANE_AHEAD shows such a lead only below MFL - 61 words; from there on the
  link aligns with that lane one metaframe out of step and no bit is set
  (ilkn Interface Specification, section 4.2), as in release 1.1.
- Releases 1.0 and 1.1 keep the crossing hang of review finding E8, which
  is fixed only in ilkn16, and release 1.0 has no LANE_AHEAD register.
  `make release-1.0` was not run from main, so release 1.0's top was laid
  out again (runs rebuild-02 and rebuild-03) but not signed off again.

## Use

The project needs the `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, KLayout for the GDS, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
Verilator, Python 3 and tclsh. The Murphi models need the Debian package
rumur.

| Command | Action |
|---|---|
| `make ci` | The checks that CI runs (the test command) |
| `make signoff` | Both levels of ilkn16 from a clean build to GDS, the whole sign-off run of each, the project's own checks and the hand-off views (outside CI; 122 minutes in run ilkn16-signoff-02, commit 6ac7558) |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` |
| `make gds-quad gds-top` | Each level to GDS (3 minutes for the quad and 7 for the top in run ilkn16-signoff-02, commit 6ac7558) |
| `make handoff` | The hand-off of both levels in `build/handoff_ilkn16`, from the routed build, with the netlists checked against the approved cell list |
| `make strip-utilization` | The utilization of the top's strip east of the quads after placement and after the final stage (run ilkn16-signoff-02, commit 6ac7558) |
| `make model` | Both Murphi models (255 s with two threads at commit d18442d, outside CI) |
| `make mutant-proofs` | Equivalence proofs of the top's surviving mutants (outside CI; two give no answer, so it fails) |
| `make release-1.0` | Release 1.0 from its commit 1a2eec2 in `build/release-1.0/tree`: its `make signoff` with the release bars and its hand-off |
| `make release-1.1` | Release 1.1 from its commit 21599d5 in `build/release-1.1/tree`: its `make signoff-eco` with the release bars and its hand-off (114 minutes in run rebuild-03, beside CI) |
| `make release-1.0-layout`, `make release-1.1-layout` | The release's final databases only, with each final DEF compared to the MD5 of its release run (runs rebuild-01 and rebuild-02: 5 to 13 minutes each, every DEF equal) |

Thread counts are set with `LAYOUT_THREADS`, `PLACE_THREADS` and
`SYNTH_THREADS`. Results go to `build/`. `runs/` keeps the table of runs and
a record of each run that decided something.

The hand-off holds, for each level, the GDS, the LEF abstract, Liberty at
SS, TT and FF, the routed netlist, the SPEF, the SDC of the func and shift
modes at each corner, and the cell-list script with the list it cuts. What
each view rests on, and what the derivative changes for the chip, is given
in the ilkn Integration Notes (sections 2 and 10), which the hand-off
carries as its README.

## Releases

Releases 1.0 and 1.1 have three lanes per quad. Both were signed off at
every level with the release bars, which admit no open sign-off item. Their
sources are those of their commits, which main does not change.

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Commit | 1a2eec2 | 21599d5 |
| Content | 12 lanes, 16 SRAMs; `ilkn_top` and four `ilkn_quad` | 1.0 with the LANE_AHEAD register as a functional ECO on the routed top (688 cells added, none moved or removed) |
| Sign-off run | release-01: SIGNOFF PASS ilkn_quad (29 checks), SIGNOFF PASS ilkn_top (30 checks), the project's own checks passed | release-02: SIGNOFF PASS ilkn_quad (29 checks), SIGNOFF PASS ilkn_top_eco (31 checks), the project's own checks passed on the ECO's netlist |
| Top setup and hold in sign-off | +11.2 ps, +14.4 ps | +6.7 ps, +14.4 ps |
| Open at release | none in its pending list | the crossing bench hangs at hclk 1.1 ns (review finding E8, fixed in ilkn16 only); two mutant proofs give no answer |
| Rebuilt from main | `make release-1.0`, or `make release-1.0-layout` for the DEFs alone (runs rebuild-01 and rebuild-02) | `make release-1.1` (run rebuild-03), or `make release-1.1-layout` (runs rebuild-01 and rebuild-02) |
