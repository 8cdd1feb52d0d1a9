# ilkn

ilkn is an Interlaken bonded-lane controller for a network processor's
traffic-manager link: 12.5 Gb/s lanes with 64b/67b framing, a 256-bit user bus
with eight channels and in-band flow control, and AHB-Lite registers. It is
built in SystemVerilog for the ASAP7 kit at 1.0 GHz with a yield-approved cell
list, in two levels: `ilkn_top` and four copies of the hardened partition
`ilkn_quad`. After the first synthesis the partition carries three lanes
(12 lanes, 16 SRAMs in all), which brings the block nearest the 113,000 cells
of the requirements (run synth-01).

<img src="runs/signoff-04-ilkn_top.png" alt="ilkn_top routed" width="160">

The picture shows `ilkn_top` routed (run signoff-04): the four quads stacked
on the west edge behind the band of lane port buffers, and the top's logic
and channel-buffer macros in the strip east of them.

## Targets and results

The figures below come from commit bf4b1a3: the layout of `make signoff`
on a clean checkout and the whole sign-off run of each level in that build
(run signoff-04), the flat timing of both levels (run flat-01), and the
testbench figures of the sign-off command's bench check in that run. The
quad is signed off; the top is not, and the design is therefore not signed
off (see Status).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup and hold, func and shift, SS and FF, OCV | 1.0 GHz core, 250 MHz fabric, 200 MHz shift, slack not negative | setup: quad +115.7 ps, top +64.6 ps; hold: quad +9.1 ps, top +2.0 ps | signoff-04 |
| Flat timing of both levels, SS and FF | slack not negative | across the quads' edges: setup +87.3 ps, hold +17.8 ps; whole design: hold -1.1 ps at FF on one top input (open) | flat-01 |
| Payload per enabled lane | at least 11,400 Mb/s | 11,511 Mb/s (138,130 over 12 lanes) | signoff-04, bench workload |
| Coverage of lines and branches | at least 90% | quad 100% and 99.05%, top 99.84% and 99.52% | signoff-04 |
| Transmit latency | at most 13 cycles | 12 | signoff-04, bench latency |
| Receive latency | at most 15 cycles | 13 (11 + floor(l/4)) | signoff-04, bench latency |
| Receive latency spread after lock | 0 | 0 | signoff-04, bench latency |
| Cells, block | about 113,000 | 106,010 synthesized (4 x 17,914 + 34,354), at 3 lanes per quad | signoff-04 |
| Approved cells, SLVT share of each level | none outside the list, at most 28% | none outside; quad 0.1%, top 6.7% (routed netlists) | signoff-04 |
| Quad outline | square within 1.2:1 at 52% | 83.00 x 89.37 um, 1.08:1, 55.1% after routing | signoff-04 |
| Block outline | about 3:1, channels at most 10 um | 133.92 x 384.48 um, 2.87:1, channels 8.17 um | signoff-04 |
| Static IR drop | 1% in a quad, 2% at the top | quad 0.41% VDD, 0.43% VSS; top 1.17% VDD, 1.29% VSS | signoff-04 |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels | signoff-04 |
| Sign-off | SIGNOFF PASS at every level | quad SIGNOFF PASS (27 checks); top SIGNOFF FAIL, 28 passed, electrical failed on one port without a buffer | signoff-04 |

## Status

The RTL is frozen at commit fdcf7b1. From that commit on, a change to
`rtl/` needs a reason from a report, a review or a failing test, written in
its commit message.

Closed:

- Specification, interface specification, integration notes and the design
  review table, with three rounds of review (`doc/`), and Murphi models of
  the mask switch and the receive alignment (`make model`).
- RTL of every unit, and the self-checking testbench with twelve runs,
  including directed runs for the third review's five cases.
- Both levels from synthesis through scan, floorplan, placement, clock
  trees, routing and extraction to GDS (`flow/`), the quad's LEF and timing
  views for each corner, and the hand-off views of both levels
  (`make handoff`).
- The project's own checks, run by `make signoff` on the routed netlists:
  the cell list and SLVT cap, a scan shift through every chain at 200 MHz
  (seen to fail on a cut chain), a four-state reset check, flat timing
  across the hierarchy and the clock tree report.
- The quad is signed off (SIGNOFF PASS, run signoff-04). The top passes
  28 checks, DRC, LVS, IR drop, slack in both modes and the check of
  levels among them.
- The register crossing holds its address and data registers still while
  an access is in flight, whatever the ratio of the clocks (review finding
  C1). The register crossing bench asserts it at hclk 4.0, 1.1 and 9.3 ns
  (`make crossing-bench`, in CI), and the fabric_races run sweeps hresetn
  across writes at three hclk periods.
- CI (`make ci`) runs the bench with coverage and mutants at both levels,
  synthesis, the quad's placement with its checks and equivalence, the scan
  and reset checks on the placed quad, and the early sign-off of both levels.

Open:

- The top's sign-off fails on one item, listed in `signoff/pending`: the
  user bus input `us_fc_xoff[3]` has lost its port buffer at placement,
  most likely to the setup repair, whose moves include taking buffers out.
  The repair must keep port buffers, and the top must be laid out and
  signed off again.
- Flat timing misses hold by 1.1 ps at FF on one top input
  (`us_tx_bytes[1]`, also in `signoff/pending`), because flat the port
  budget counts from a mean clock arrival that takes in the quads'
  registers. The top's own sign-off meets that path by 2.0 ps, which is
  thin.
- Review finding M5 has no status bit for a lane too far ahead; its outcome
  is specified. The receive alignment misses its skew tolerance by a
  fraction of a cycle: at exactly 62 words the search never ends (listed in
  `signoff/pending`). The race of review case R2 cannot be shown in RTL
  simulation. `doc/design_review.rst` gives what covers each finding.
- The top's hold slack (+2.0 ps) and the flat miss leave no margin for the
  4 to 6 ps by which flat timing can differ; a hold margin on the user bus
  inputs is the next change to the top's repair.
- Mutants that survive and why are listed in `tb/README.rst`.

## Use

The project needs the `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, KLayout for the GDS, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
Verilator, Python 3 and tclsh. The Murphi models need the Debian package
rumur.

| Command | Action |
|---|---|
| `make ci` | The checks that CI runs (the test command) |
| `make signoff` | Both levels from a clean build to GDS, the whole sign-off run of each, the project's own checks and the hand-off views (outside CI, about two hours) |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` |
| `make gds-quad gds-top` | Each level to GDS (about 7 minutes with three threads) |
| `make handoff` | The hand-off of both levels in `build/handoff`, from the routed build, with the netlists checked against the approved cell list (about 2 minutes after the layout) |
| `make model` | Both Murphi models (about 4 minutes with two threads, outside CI) |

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

Release 1.0 is the hand-off of a build whose sign-off passes at both
levels. It is built by `make signoff` on a clean checkout, which ends with
`make handoff`, and is named by the commit and run below.

| Item | Value |
|---|---|
| Commit | to be filled in at release |
| Sign-off run | to be filled in at release |
| Hand-off | `build/handoff`, with `BUILD` and `SHA256SUMS` |
| Open items | none: `signoff/pending` is empty and both levels pass the release bars |
