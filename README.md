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

The picture is the routed and filled database of run c3 (flow at commit
9a1d866, finished at db4c1e3): the notch is shaded, SRAMs are blue, and
standard cells are coloured by unit.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
locked uncertainty, hold also at the fast corner, from the whole sign-off
run on c3 (runs/signoff_c3.rst), which judged the routed database without
the timing ECO. That run ended SIGNOFF FAIL. Each item that failed now
stands in signoff/pending with its figure, and a second run with that list
ended SIGNOFF OPEN, so nothing is signed off yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup (func) | 941 ps, no violation | -56.5 ps on 168 endpoints | c3, db4c1e3 |
| Hold (func and shift) | no violation | -6.1 ps at SS on one scan link, -33.2 ps at FF on 7 endpoints | c3 |
| Lookup interval times engines, seven matches | at most 8 | 2.66 x 3 = 7.98 | bench +test=throughput, c3 run |
| Base latency (latency minus matches) | at most 14 cycles | 12 | bench +test=latency, c3 run |
| Engines | 1 to 3 | 3 | runs/synthesis_engines.rst |
| Cells | about 48,000 (ceiling 96,000) | 35,408 at synthesis, 41,140 routed | c3 |
| Die area | 45,400 to 46,350 um2 | 45,875 um2 | c3 run |
| Utilization over the L core | 53% | 53.0% placed, 55.1% routed | `make check-floorplan`, `make check-utilization`, c3 |
| SLVT share | at most 25% | 4.7% of cells routed | `make check-slvt`, c3 |
| Mutants caught | 85% over all, 70% in control logic | 93% and 95% | c3 run |
| RTL coverage | 90% of lines and branches | 99.4% and 98.8% | c3 run, and CI |
| Clock-pin slew at TT | at most 60 ps | 47.3 ps, no pin over | c3 run |
| Port skew of `clk` | at most 47.1 ps | 72.3 ps at SS on the reorder unit's head registers | c3 run |
| Pin slew | at most 320 ps | 1.26 ns on 610 pins, the clock gates' SE pins | c3 run |
| `clk` insertion and spread at SS | 470.5 ps and 94.1 ps (the project's own) | 659.2 ps, spread 210.8 ps | `make check-clocks`, c3 |
| Power at the virus load | | 37.8 mW at TT | c3 run |
| Static IR drop at the virus load | at most 2.4% | VDD 2.38%, VSS 1.85% | c3 run |
| Routing, antennas, LVS | clean | clean (no antenna rules in asap7; LVS traces metal to pins) | c3 run |
| DRC | clean | clean | c3 run |

runs/runs.rst holds the table of every run and links to its record.

## Status

Closed: the specification, the interface specification and the design review
table (doc/), the reference model and its cases (model/, tests/cases/), the
full RTL, frozen (rtl/), the self-checking testbench (tb/), the constraints by
mode (constraints/), the flow from synthesis to GDS (flow/), the hand-off
views (`make views`), the project's own checks (`make check-*`), and whole
sign-off runs of the routed block in both modes at SS, TT and FF (route-f5
and c3). On c3 the power grid above M6 meets the IR-drop limit and the DRC
deck, and the clock gates' copies meet the clock-pin slew and pulse width.

Open (signoff/pending holds each with its figure):

- Setup and hold on the routed database. The timing ECO stage
  (`make eco_timing`) repaired c3 to +5.3 ps of setup before routing, but
  its routing of the changed nets stopped with DRT-0053, so the final
  database is the detailed route itself (runs/closure.rst, Timing ECO).
- Port skew of `clk` on the reorder unit's head registers, and pin slew on
  the clock gates' scan-enable nets and on nets of the tree's own delay and
  split steps.
- The own clock limits: `clk` arrives between 448 and 659 ps at SS in c3,
  against 470.5 ps of insertion and 94.1 ps of spread.
- The ECO level `sge_eco`, the views from its database and release 1.0. The
  IR-drop ECO (`make eco`) has run only on small test databases. On c3 no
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
| `make views` | GDS, LEF with the L outline, Liberty at SS, TT and FF, netlists, SPEF and SDC in build/views/ |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/sge.toml` whole, and every own check |
| `make check-floorplan`, `check-bump-map` | the floorplan, scan and bump-map checks |
| `make check-utilization`, `check-slvt`, `check-clocks`, `check-reset-x`, `check-scan-shift`, `check-lef` | the own checks on build/flow/sge/final.odb, each with a `-bad` twin |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make eco` | the IR-drop ECO of level `sge_eco` on build/flow/sge/final.odb, from the sign-off run of that database in build/signoff/sge, with its GDS in build/eco/ and the region DRC of what it changed |
| `make eco-ir-maps` | drop maps of both rails from the sign-off run named by `ECO_MAP_IR` (default build/signoff/sge/ir) |

`make signoff` was not yet run in one go from a clean checkout. In run c3 at
8 threads, the flow took 18 minutes from synthesis to global route, 4 h
50 min for detailed routing and 2 minutes for the final stage and GDS, and
the sign-off run took 19 minutes. The views took about 4 minutes in run
route-f5, and the own checks about 10 minutes on c3. The timing ECO stage
adds about an hour when it has to route, and it stopped in c3.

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
