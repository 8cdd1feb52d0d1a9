# ilkn

ilkn is an Interlaken bonded-lane controller for a network processor's
traffic-manager link: 12.5 Gb/s lanes with 64b/67b framing, a 256-bit user bus
with eight channels and in-band flow control, and AHB-Lite registers. It is
built in SystemVerilog for the ASAP7 kit at 1.0 GHz with a yield-approved cell
list, in two levels: `ilkn_top` and four copies of the hardened partition
`ilkn_quad`. After the first synthesis the partition carries three lanes
(12 lanes, 16 SRAMs in all), which brings the block nearest the 113,000 cells
of the requirements (run synth-01).

<img src="runs/place-03-ilkn_top.png" alt="ilkn_top placed" width="160">

The picture shows `ilkn_top` after placement (run place-03): the four quads
stacked on the west edge, the top's logic in the strip east of them and the
channel-buffer macros at mid-height.

## Targets and results

Layout figures come from commit 629d4dc (run place-03) and testbench figures
from the sign-off command's bench check on that commit. The design is not signed off: the
placed levels have not been routed, and no whole sign-off run has been made.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 1.0 GHz, WNS within -50 ps at placement | quad +65.0 ps, top +36.4 ps (before the sizing repair: +47.8 and -15.7) | place-03 |
| Payload per enabled lane | at least 11,400 Mb/s | 11,522 Mb/s (138,260 over 12 lanes) | bench workload |
| Transmit latency | at most 13 cycles | 12 | bench latency |
| Receive latency | at most 15 cycles | 13 (11 + floor(l/4)) | bench latency |
| Receive latency spread after lock | 0 | 0 | bench latency |
| Cells, block | about 113,000 | 106,229 (4 x 17,917 + 34,561), at 3 lanes per quad | place-03, synth-01 |
| SLVT share, each level | at most 28% | quad 0.0%, top 6.5% | place-03 |
| Quad outline | square within 1.2:1 at 52% | 1.08:1, 53.3% after placement | place-03 |
| Block outline | about 3:1, channels at most 10 um | 3.00:1, 8.17 um | place-03 |
| Hold, IR drop, DRC, LVS, sign-off | pass | not run yet | |

## Status

The trial netlist is closed with the items below.

- Specification, interface specification, integration notes and the design
  review table, with two rounds of review (`doc/`).
- Murphi models of the mask switch and the receive alignment (`make model`).
- RTL of every unit at full size, and the self-checking testbench with its
  ten runs, all passing in the sign-off command's bench check, with mutants
  at both levels.
- The approved cell list and the netlist check, synthesis and equivalence
  of both levels, constraints of both levels in both modes, and the early
  sign-off run of both levels.
- Both levels placed on the designed floorplan at 1.0 GHz, the quad proved
  equal to the RTL after placement.

Open, for the next work:

- Clock trees, routing, GDS and the whole sign-off run of both levels. No
  figure of hold, IR drop, DRC, LVS, power or shift-mode timing exists yet,
  so nothing is signed off.
- The top's global route after placement leaves 39 gcell edges short of
  tracks in the strip between the die edge and the quads (run place-03).
- Review findings M3 (quad port budgets against real distances, to be
  checked by flat timing) and M5 (no status bit for excessive skew). S3 to
  S5, P2 and P3 are fixed but shown only on benches outside the project's
  testbench, and several findings are covered only in part
  (`doc/design_review.rst` says which).
- Mutants that survive and why are listed in `tb/README.rst`.
- Synthesis warns that the framer's 12-entry queue is indexed by a 4-bit
  slot (`rtl/tx_framer.sv`); the slot never passes 11 by construction, but
  no assertion states it yet.

## Use

The project needs the `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with Verilator, Python 3 and
tclsh.

| Command | Action |
|---|---|
| `make ci` | The checks that CI runs (the test command) |
| `make synth-quad synth-top` | Synthesis of both levels |
| `make place-quad place-top` | Floorplan, scan and placement of each level |
| `make model` | Murphi models (needs the Debian package rumur; outside CI) |

Results go to `build/`. `runs/` keeps the table of runs and a record of each
run that decided something.
