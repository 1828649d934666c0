# Salzwedel-SGE

Salzwedel-SGE is the multi-match security-group evaluator of one 200 Gb/s port
of a cloud DPU. It takes an 80-bit lookup request (rule set, remote IPv4
address, local port, protocol and tag), finds every rule of one of four
resident rule sets of 256 rules that matches, and returns a 64-bit verdict in
request order: allow or deny under deny precedence, the first four logged
rules and the match count. Matching rules increment 32-bit hit counters.
Tables are loaded and counters read over an AHB-Lite slave on its own 400 MHz
clock. The block is one flat level, `sge`, in ASAP7 at a 1.0625 GHz core
clock (941 ps), with three enumeration engines and 13 SRAMs, on an L-shaped
outline.

![sge after detailed routing](runs/routed.png)

The picture is the routed and filled database of run c5 (flow at commit
e2788af to detailed routing, timing ECO and final stage at cc60408): the
notch is shaded, SRAMs are blue, and standard cells are coloured by unit.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
locked uncertainty, hold also at the fast corner, from the third whole
sign-off run on c5 (runs/signoff_c5.rst). It ended SIGNOFF OPEN: the routing
and DRC markers that the timing ECO's routing leaves, the clock-pin slew at
TT and three own checks stand in signoff/pending with their figures, so
nothing is signed off yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup (func and shift) | 941 ps, no violation | +17.5 ps | c5, cc60408 |
| Hold (func and shift) | no violation | +11.4 ps | c5, cc60408 |
| Lookup interval times engines, seven matches | at most 8 | 2.66 x 3 = 7.98 | bench +test=throughput, c5 run |
| Base latency (latency minus matches) | at most 14 cycles | 12 | bench +test=latency, c5 run |
| Engines | 1 to 3 | 3 | runs/synthesis_engines.rst |
| Cells | about 48,000 (ceiling 96,000) | 35,408 at synthesis, 45,811 routed | c5 |
| Die area | 45,400 to 46,350 um2 | 45,875 um2 | c5 run |
| Utilization over the L core | 53% +/- 3 | 56.4% routed (55.1% in c3) | `make check-utilization`, c5 |
| SLVT share | at most 25% | 4.4% of cells routed | `make check-slvt`, c5 |
| Mutants caught | 85% over all, 70% in control logic | 93.3% and 95% | c5 run |
| RTL coverage | 90% of lines and branches | 99.4% and 98.8% | c5 run, and CI |
| Clock-pin slew at TT | at most 60 ps | 70.6 ps on 7 of 7,687 register clock pins | c5 run |
| Port skew of `clk` | at most 47.1 ps | 31.6 ps | c5 run |
| Pin slew | at most 320 ps | met | c5 run |
| `clk` insertion and spread at SS | 470.5 ps and 94.1 ps (the project's own) | 476.9 ps, spread 112.3 ps (FF: 287.4 ps, 71.8 ps) | `make check-clocks`, c5 |
| Power at the virus load | | 40.2 mW at TT | c5 run |
| Static IR drop at the virus load | at most 2.4% | VDD 2.20%, VSS 1.83% | c5 run |
| Routing | clean | 10 corner-spacing markers between nets that the timing ECO routed again and their neighbours | c5 run |
| DRC | clean | 5 corner-to-corner markers at the routing markers' places, on 95 of 475 windows | c5 run |
| Antennas, LVS | clean | clean (no antenna rules in asap7; LVS traces metal to pins) | c5 run |

runs/runs.rst holds the table of every run and links to its record.

## Status

Closed: the specification, the interface specification and the design review
table (doc/), the reference model and its cases (model/, tests/cases/), the
full RTL, frozen (rtl/), the self-checking testbench (tb/), the constraints by
mode (constraints/), the flow from synthesis to GDS (flow/), the hand-off
views (`make views`), the project's own checks (`make check-*`), and whole
sign-off runs of the routed block in both modes at SS, TT and FF (route-f5,
c3 and c5). In c5 setup, hold, pin slew, port skew and IR drop are met, and
the scripted timing ECO repairs the routed database.

Open (signoff/pending holds each with its figure):

- Routing and DRC: the timing ECO routes the changed nets with the others
  held as special wires, and the router does not check corner spacing
  against those. Its own check finds the ten markers and reports them; two
  ways of repairing them failed (runs/closure.rst, Timing ECO of c5).
- Clock-pin slew at TT: 70.6 ps against 60 ps on the 7 registers of one
  leaf net in the reorder unit.
- The own clock limits at SS: `clk` arrives between 364.6 and 476.9 ps,
  against 470.5 ps of insertion and 94.1 ps of spread; FF passes.
- Utilization: 56.4% against 53% +/- 3, from the hold margin at global
  route, whose hold cells sit mostly on scan links.
- The flow's own stages read the constraints before the parasitics, so
  their port paths are timed from a register about 25 ps early after
  extraction; only the timing ECO reads them again.
- The ECO level `sge_eco`, the views from its database and release 1.0. The
  IR-drop ECO (`make eco`) has run only on small test databases. On c5 no
  place is over the IR limit at the `sge` level.

## RTL freeze

The RTL is frozen at commit 90600ea. Its last change registers `rst_n` on
`clk` before the AHB-Lite side synchronises it, because the crossing timed
from the port missed its 941 ps bound by 216 ps after the clock trees (run
record Routing the full-size block). Changes after the freeze come only from
a failing test or a sign-off report, and each needs its own record.

The outline follows from the areas measured on the frozen RTL's synthesis
(the floorplan stage's log, run route-f5):

| Figure | Value |
|---|---|
| Standard cells at synthesis | 4,874.5 um2, 35,408 cells with the memories |
| With every flop at its scan twin's size | 5,434.9 um2 |
| After the measured growth of 1.04 to placement | 5,652.3 um2 |
| Memories (13, from their LEF sizes) | 13,235.6 um2 |
| L core needed at 53% | 35,637 um2 |
| Die | 247.32 x 185.49 um, 4:3 |
| Notch (northeast) | 98.928 x 83.700 um, inner corner at (148.392, 101.790) um |
| Core inset | 2.16 um on every edge, the notch edges included |
| L core area | 35,767 um2 |
| L die area | 37,595 um2 |

The outline is to be fixed at these figures. The floorplan stage derives it
from the netlist each time it runs, so a change of the figures shows in its
log.

## Using the repository

You need the tools that this machine has installed: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`,
default /opt/orfs/flow) with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest and PyYAML.

The test command, which CI runs, is:

```
make ci
```

It runs the model's tests, checks that the committed cases are the model's,
runs `signoff run signoff/sge.toml --only lock,design,bench`, the mutants and
the coverage (at least 90% of lines and branches, from RTL freeze on), takes
the design from synthesis to detailed placement, holds the placed database
to the floorplan and scan targets, runs `signoff run --early` on it, and runs
the own checks on it (utilization, SLVT share, the four-state reset run, the
scan shift through every chain, and the LEF check's bad input), each check
also on a bad input that it must reject. Each step is a make target of its
own. A clean clone of 0492d22 passed all 16 steps in 17 minutes on this
machine, at low priority beside a sign-off run. The flow to
detailed placement took 6 minutes and the gate-level scan shift 6, and the
bench, mutants and coverage together 4. The clock check and the
views need a clock tree or a routed database, so CI does not run them.

Stage databases are written to build/flow/sge/, one a stage. Beside each
database a stamp (`NAME.inputs`) holds the hashes of the stage's inputs and
of the make variables it reads, the thread count among them. make reruns a
stage only when that content changes, so a fresh checkout over a kept build/
or a touched but unchanged settings file reruns nothing (runs/rebuilds.rst).
Keep `FLOW_THREADS` the same for every target of one build, or every stage
reruns. A new tool or kit version is not seen: remove the stamps by hand.

| Target | Result |
|---|---|
| `make bench` | the bench's runs under `signoff` |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make floorplan`, `pdn`, `scan`, `global_place`, `detail_place` | the project's own stages |
| `make cts`, `global_route`, `detail_route`, `eco_timing`, `final`, `gds` | clock trees to GDS, with a timing ECO on the routed database that changes it only where timing, slew or capacitance fails |
| `make views` | from the IR-drop ECO's database: GDS, LEF with the L outline, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, the SDC of each mode and the virus window's switching activity (SAIF) in build/views/ |
| `make views-copy` | copies the LEF and the three Liberty views into views/, where they are committed and held to the rebuilt ones by the `sge_eco` level |
| `make views-maps` | drop maps of both rails from the `sge_eco` level's sign-off run, in build/views/maps/ |
| `make signoff` | the flow to GDS, `signoff run signoff/sge.toml` whole, the IR-drop ECO, the views, `signoff run signoff/sge_eco.toml` whole, the views' drop maps and every own check; `SIGNOFF_SGE_FLAGS` and `SIGNOFF_ECO_FLAGS` pass options such as `--record` and `--release` to the two runs |
| `make check-floorplan`, `check-bump-map` | the floorplan, scan and bump-map checks |
| `make check-utilization`, `check-slvt`, `check-clocks`, `check-reset-x`, `check-scan-shift`, `check-lef` | the own checks on build/flow/sge/final.odb, each with a `-bad` twin |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make eco` | the IR-drop ECO of level `sge_eco` on build/flow/sge/final.odb, from the sign-off run of that database in build/signoff/sge, with its GDS in build/eco/ and the region DRC of what it changed |
| `make eco-ir-maps` | drop maps of both rails from the sign-off run named by `ECO_MAP_IR` (default build/signoff/sge/ir) |

`make signoff` was not yet run in one go from a clean checkout. In run c5 at
8 threads, the flow took 261 s from synthesis to detailed placement,
224 s for the clock trees, 18 minutes for global routing with its repair
margins, 2 h 37 min for detailed routing, about 7 minutes for the timing ECO
and 2 minutes for the final stage and GDS. A sign-off run took about 18
minutes on 8 jobs, and the views with the own checks 12 minutes.

`signoff` is the project's sign-off: only its SIGNOFF PASS signs the block
off. The own checks cover what it does not measure, and none of them stands
in for one of its checks.

The layout picture is made by
`openroad -python -no_init -exit scripts/layout_picture.py --odb DB --out PNG`,
and the worst IR drops per rail by
`python3 scripts/ir_worst.py --ir build/signoff/sge/ir`.

## Documents

- doc/specification.rst: the plan, with the floorplan, clocking and power.
- doc/interface.rst: the ports and registers, complete enough to verify from.
- doc/design_review.rst: the review findings and the test or run for each.
- model/README.rst: the reference model and the case format.
