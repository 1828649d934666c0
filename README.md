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

![sge after the IR-drop ECO](runs/routed_r12_2_eco.png)

The picture is the routed, filled database of level `sge_eco` in release
1.2 (build/eco/sge_eco.odb of run r12-2, drawn by scripts/layout_picture.py):
the notch is shaded, SRAMs are blue, and standard cells are coloured by
unit. The ECO's straps are not drawn.

## Release 1.2

Release 1.2 changes two behaviours of the core side, both at a core reset.

- The AHB-Lite handshake recovers after a core reset at any ratio of the two
  clocks, as long as `hclk` is no faster than `clk` (every timed `hclk`
  period meets that). Releases 1.0 and 1.1 wait a fixed 16 `clk` cycles
  after a core reset, which holds only while the `hclk` period is at most
  3.5 times the `clk` period. After an AHB-Lite reset they hold only while
  T_hclk − 2 T_clk exceeds the request path's delay less the hold-register
  paths' shortest delay, which excludes every `hclk` period under twice the
  `clk` period. No constraint of those releases bounds that difference. In
  release 1.2 the core side keeps a not-ready flag
  until the AHB-Lite side acknowledges it with its request low, each request
  carries a transfer bit that the core answers on an acknowledge line of its
  own, one flush closes the handshake after an AHB-Lite reset, and the core
  checks the request on the two edges after it copies the hold registers
  (doc/specification.rst, Four-phase handshake). Every transfer takes two
  `clk` cycles longer.
- A counter write or an action write goes to every engine, and each engine
  takes it in its own free slot, so writes cost the lookups nothing. An
  engine that has not finished the write when a core reset comes writes it
  on the edge after the reset, so the write takes effect in every engine or
  in none. In releases 1.0 and 1.1 a core reset between the engines' slots
  left the engines disagreeing (doc/design_review.rst, R32); the core-reset
  sweeps of `+test=core_reset` catch that.

The outcomes at the ports are in doc/interface.rst, Resets. The RTL of
release 1.2 is commit 46f5f78. Run r12-2 lays it out with the flow of commit
fce3cf4, and both levels end SIGNOFF PASS (runs/release_1_2.rst):

- `sge`: the whole run of r12-2's routed database, 30 passed, the record
  compared, first at commit 5041445 and again on the rebuild of r12-2 from
  an empty build, which matched the record in every figure.
- `sge_eco`: the IR-drop ECO of r12-2 took VDD from 2.105% to 1.943% with
  12 M7 straps, 8 M8 extensions and three moved clock leaf buffers, its
  region DRC clean; the whole `--record` run passed (30 passed), and
  `signoff run signoff/sge_eco.toml --release` on the clean checkout of
  commit 4f53f1b over that build ended SIGNOFF PASS. `make
  check-ir-target` and every own check passed on the ECO's database.

Release 1.2 is the current release. Its views are in views/, and the table
of targets below holds its figures. Its code and views are commit 4f53f1b.
Release 1.2 is the commit after it, tagged `release-1.2`, which adds only
these records; where the tag did not travel, `git tag release-1.2` on the
child of 4f53f1b that holds this paragraph makes it again.
Release 1.1 (commit 073bd5a) keeps fault R32.

The functional ECO level `sge_reset_eco`, which was to put the handshake
change into release 1.1's database, is no longer built: its stage did not
produce a routed database (runs/reset_eco.rst), and r12-2 carries both
changes. Its stage, patches and configuration (flow/reset_eco.mk,
flow/scripts/eco_reset*.tcl, eco/, signoff/sge_reset_eco.toml,
scripts/def_patches.py) stay in the tree, outside the build and CI, and run
at commit 36547de; the pending row `sge_reset_eco:*` stands for that level.

## Release 1.1

Release 1.1 gives the block margin on IR drop. It keeps c7's routed `sge`
database and sets a design target of at most 2.0% static drop per rail at
the virus power at the `sge_eco` level, 0.4 points under sign-off's limit of
2.4%, which is unchanged (doc/specification.rst, Power). The IR-drop ECO
clears every place over the target in passes, each analysing the drop again
with sign-off's layer resistances and feed points. On c7 one pass drew 12 M7
and 9 M8 straps and moved three clock leaf buffers, and VDD went from 2.29%
to 1.87% by sign-off. The region DRC found that the ECO's routing added one
V1.S.4 marker, which a marker round then removed (runs/ir_eco.rst). Both
levels end SIGNOFF PASS, and `make check-ir-target` passes on the `sge_eco`
run. `signoff run signoff/sge_eco.toml --release` on the clean checkout's
build then ended SIGNOFF PASS (31 passed, the record compared), and `make
signoff` ran whole from that clean checkout with exit 0 (runs/signoff_c7.rst,
Whole run of release 1.1). The code of release 1.1 is commit 39a9bff. Release
1.1 is commit 073bd5a, tagged `release-1.1`, which adds only these records.
Tags may not travel with every copy of the repository, so the commits are
named here: `git tag release-1.1 073bd5a` and `git tag release-1.0 17db45c`
make them again.

## Release 1.0

Release 1.0 is run c7 of this repository: the routed block `sge`, signed
off with SIGNOFF PASS, and the IR-drop ECO level `sge_eco` on it, signed off
with SIGNOFF PASS in a whole `--record` run and in a `--release` run, with
the hand-off views in views/ (runs/signoff_c7.rst). Release 1.0 is commit
17db45c, tagged `release-1.0`, which holds the release's views and the
recorded figures of both runs. `signoff run signoff/sge_eco.toml --release`
on its content ended SIGNOFF PASS, and `sge` ended SIGNOFF PASS with no row
pending. Its routed `sge` database is release 1.1's too, and the whole run
of release 1.1 rebuilt it byte for byte. A clean clone of the tag passed
CI's 16 steps in 12 minutes. Check out the tag to build release 1.0 as it
was, with its ECO to the limit of 2.4%.

## Targets and results

Figures are release 1.2's, at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and the locked uncertainty, hold also at TT and FF. They come from the
whole sign-off runs of run r12-2: `sge` on build/flow/sge/final.odb
(recorded at commit 72dddb4, and the same on the rebuild), `sge_eco` on the
IR-drop ECO's database (recorded at commit 4f53f1b), and from the own checks
on the ECO's database (runs/release_1_2.rst). Rows that name no level read
the same at both.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup (func and shift) | 941 ps, no violation | +14.6 ps | r12-2 `sge` and `sge_eco`, 4f53f1b |
| Hold (func and shift) | no violation | +2.1 ps at FF, +9.9 ps at TT, +14.3 ps at SS | r12-2 `sge` and `sge_eco`, 4f53f1b |
| Lookup interval times engines, seven matches | at most 8 | 2.66 x 3 = 7.98 | bench +test=throughput, r12-2 |
| Base latency (latency minus matches) | at most 14 cycles | 12 | bench +test=latency, r12-2 |
| Engines | 1 to 3 | 3 | runs/synthesis_engines.rst |
| Cells | about 48,000 (ceiling 96,000) | 35,370 at synthesis, 41,668 routed | r12-2 |
| Die area | 45,400 to 46,350 um2 | 45,875 um2 | r12-2 |
| Utilization over the L core | 53% +/- 3 | 55.3% | `make check-utilization`, r12-2 `sge_eco` |
| SLVT share | at most 25% | 4.3% of cells (3.4% of area) | `make check-slvt`, r12-2 `sge_eco` |
| Mutants caught | 85% over all, 70% in control logic | 96.7% and 90% | r12-2 |
| RTL coverage | 90% of lines and branches | 99.15% and 98.9% | r12-2, and CI |
| Clock-pin slew at TT | at most 60 ps | 38.5 ps | r12-2 |
| Port skew of `clk` | at most 47.05 ps | 45.3 ps | r12-2 |
| Pin slew | at most 320 ps | 316.9 ps | r12-2 |
| `clk` insertion and spread at SS (the project's own) | 470.5 ps and 94.1 ps | 467.0 ps, spread 87.7 ps (FF: 279.8 ps, 55.0 ps) | `make check-clocks`, r12-2 `sge_eco` |
| Power at the virus load | | 40.33 mW at TT | r12-2 `sge_eco` |
| Static IR drop at the virus load | at most 2.4% per rail | `sge`: VDD 2.105%, VSS 1.652%; `sge_eco`: VDD 1.943%, VSS 1.495% | r12-2 |
| IR-drop design target (the project's own) | at most 2.0% per rail at `sge_eco` | VDD 1.943%, VSS 1.495% | `make check-ir-target`, r12-2, 4f53f1b |
| Routing | clean | 0 violations, 0 opens, 0 shorts | r12-2 |
| DRC | clean | clean on the 95 of 475 windows that sign-off draws | r12-2 |
| Antennas, LVS | clean | clean (no antenna rules in asap7; LVS traces metal to pins) | r12-2 |

Release 1.1's figures are in runs/signoff_c7.rst and runs/ir_eco.rst.

runs/runs.rst holds the table of every run and links to its record.

## Status

Closed: the specification, the interface specification and the design review
table (doc/), the reference model and its cases (model/, tests/cases/), the
RTL of release 1.2 (rtl/), the self-checking testbench (tb/), the constraints by
mode (constraints/), the flow from synthesis to GDS (flow/) with a timing ECO
on the routed database, the IR-drop ECO level `sge_eco` (`make eco`) to the
design target of 2.0% with its region DRC, the hand-off views (`make views`,
and views/), the notes for chip integration (doc/integration.rst) and the
project's own checks (`make check-*`).

Signed off: release 1.2 at both levels, with SIGNOFF PASS in both modes at
SS, TT and FF, the `sge_eco` level also with `--release`, and every own
check passed on the ECO's database, the design target among them.

Pending (signoff/pending): only `sge_reset_eco:*`, the functional ECO level,
which is no longer built.

Open, and noticed:

- The margins of release 1.2 are small: hold at FF +2.1 ps, the port skew
  of `clk` 1.75 ps under its limit, the worst pin slew 3.1 ps under its
  limit and the largest `clk` insertion at SS 3.5 ps under the project's own
  bound. The top's own wires will move them (doc/integration.rst).
- The timing ECO's marker rounds cleared r12-2's router markers with rules
  read off that run (runs/release_1_2.rst, Weaknesses noticed on r12-2);
  other databases may need more rounds or other rules.
- The stages before routing leave no slew margin for the routed wires, so
  the timing ECO had to split `net8576` and buffer `request_valid` on
  r12-2. A slew margin there changes every stage from global route on and
  was not tried.
- The grid's memory halo leaves 7 VDD and 7 VSS rail crossings without a via
  stack. The IR-drop ECO feeds such a crossing only where a hot place lies
  on it; on r12-2 none did, and the crossings stay unfed.
- VDD stands 0.057 points under the design target, at the clock leaf buffer
  `clkbuf_leaf_125_clk` at the east edge of the south arm.
- The ECO's own drop analysis runs on the database before routing and fill,
  with the `sge` run's instance power. On r12-2 it read VDD 1.94%, as
  sign-off did (1.943%); on release 1.1's eco-t1 it read 0.013 points above
  sign-off. The guard of 0.03 points under the target covers a rise
  of sign-off's figure after the ECO up to that much, and no more.
- The region DRC takes the rules that sign-off does not judge from the
  installed tool's list of rules that stock blocks break. It reports the
  via-array rules V1.M2.AUX.2 to V7.M8.AUX.2 and does not count them,
  because every strap that the ECO draws adds to them, as the grid's own
  do. Its boxes around the changed nets span whole clock leaf nets, up to
  60 um, which costs most of its time.
- Sign-off's DRC draws 95 of the die's 475 windows; the others were not run.
- The memories are the kit's fakeram abstracts without layout, so their
  power and the IR drop are estimates.
- `make views` reruns the IR-drop ECO when `ECO_THREADS` differs from the
  value that `make eco` used.

## RTL freeze

The RTL is frozen at commit 90600ea. Its last change registers `rst_n` on
`clk` before the AHB-Lite side synchronises it, because the crossing timed
from the port missed its 941 ps bound by 216 ps after the clock trees (run
record Routing the full-size block). Changes after the freeze come only from
a failing test or a sign-off report, and each needs its own record. Release
1.2's changes came from the failing runs `+test=clock_ratio`,
`+test=core_reset` and the written stream of `+test=throughput`
(runs/reset_eco.rst, runs/release_1_2.rst); its RTL is commit 46f5f78.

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

The outline was fixed at these figures at the freeze. The floorplan stage
derives it from the netlist each time it runs, so a change of the figures
shows in its log.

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
own, 17 in all since `make bench-engines` joined them; on 2026-12-25 a clean
clone of fbfc786 passed all 17 in 45 minutes at `JOBS=1 FLOW_THREADS=1`
under nice, beside detailed routing on 14 threads. Before that step was
added, a clean clone of 39a9bff passed all 16 steps in 13 minutes on this
machine (`JOBS=4 FLOW_THREADS=4`, with an empty HOME), beside detailed
routing on 8 threads, and a clean clone of the tag `release-1.0` passed all
16 in 12 minutes; on 2026-12-24 a clean clone of `release-1.1` passed all 16
in 13 minutes, beside detailed routing on 8 threads. The flow to detailed
placement took 4 minutes and the gate-level scan shift 4, and the bench,
mutants and coverage together 3. The clock check and the
views need a clock tree or a routed database, so CI does not run them.

Stage databases are written to build/flow/sge/, one a stage. Beside each
database a stamp (`NAME.inputs`) holds the hashes of the stage's inputs and
of the make variables it reads, the thread count among them. make reruns a
stage only when that content changes, so a fresh checkout over a kept build/
or a touched but unchanged settings file reruns nothing (runs/rebuilds.rst).
Keep `FLOW_THREADS` and `DETAIL_ROUTE_THREADS` the same for every target of
one build, or the stages from the first that reads the changed one rerun. A new tool or kit version is not seen: remove the stamps by hand.

| Target | Result |
|---|---|
| `make bench` | the bench's runs under `signoff` |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make floorplan`, `pdn`, `scan`, `global_place`, `detail_place` | the project's own stages |
| `make cts`, `global_route`, `detail_route`, `eco_timing`, `final`, `gds` | clock trees to GDS, with a timing ECO on the routed database that changes it only where timing, slew, capacitance, clock-pin slew or port skew fails |
| `make views` | from the IR-drop ECO's database: GDS, LEF with the L outline, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, the SDC of each mode and the virus window's switching activity (SAIF) in build/views/ |
| `make views-copy` | copies the LEF and the three Liberty views into views/, where they are committed and held to the rebuilt ones by the `sge_eco` level |
| `make views-maps` | drop maps of both rails from the `sge_eco` level's sign-off run, in build/views/maps/ |
| `make signoff` | the flow to GDS, `signoff run signoff/sge.toml` whole, the IR-drop ECO, the views, `signoff run signoff/sge_eco.toml` whole, the views' drop maps and every own check; `SIGNOFF_SGE_FLAGS` and `SIGNOFF_ECO_FLAGS` pass options such as `--record` and `--release` to the two runs |
| `make check-floorplan`, `check-bump-map` | the floorplan, scan and bump-map checks |
| `make check-utilization`, `check-slvt`, `check-clocks`, `check-reset-x`, `check-scan-shift`, `check-lef` | the own checks on build/flow/sge/final.odb, each with a `-bad` twin |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make eco` | the IR-drop ECO of level `sge_eco` on build/flow/sge/final.odb, from the sign-off run of that database in build/signoff/sge, to the design target `ECO_IR_TARGET_PCT` (2.0%, flow/eco.mk), with its GDS in build/eco/ and the region DRC of what it changed |
| `make check-ir-target` | the design target on the `sge_eco` run's drop files, with a `-bad` twin on the `sge` run's |
| `make drc-region-bad` | the region DRC on its bad inputs: a marker of a judged rule, one more marker of a stock rule, and inputs that cannot be read |
| `make eco-ir-maps` | drop maps of both rails from the sign-off run named by `ECO_MAP_IR` (default build/signoff/sge/ir) |

On main the flow runs at 8 threads (`FLOW_THREADS`, flow/flow.mk) and
routes in detail at 14 (`DETAIL_ROUTE_THREADS`), the counts of release
1.2's run r12-2. From an empty build, `make gds` rebuilt r12-2 in 3 h 15 min
on this machine with nothing running beside it (detailed routing 2 h 26
min). The sign-off steps then took 66 minutes: the `sge` run 19 minutes on
14 jobs, the IR-drop ECO 23, the views 5 and the `sge_eco` run 18 on 11
jobs, with the own checks beside it (runs/release_1_2.rst, Rebuild of r12-2
from an empty build). `make JOBS=14 SIGNOFF_ECO_FLAGS=--record signoff`
runs the same steps one after another. Release 1.1 was routed at 8 and builds from its tag, where
`FLOW_THREADS` sets every stage. In a checkout of `release-1.1`,
`make JOBS=8 FLOW_THREADS=8 SIGNOFF_SGE_FLAGS=--record SIGNOFF_ECO_FLAGS=--record signoff`
rebuilds and signs off release 1.1 from a clean checkout in about 4 h 25 min
on this machine (runs/signoff_c7.rst, Whole run of release 1.1). A fresh
clone with an empty build/ ran the flow at 93282cb, whose flow inputs are
the release's, and then `make signoff` at 39a9bff, which rebuilt no flow
stage. The times were:

- synthesis, 75 s;
- floorplan to detailed placement, 192 s;
- clock trees, 278 s;
- global routing, 547 s;
- detailed routing, 3 h 7 min;
- timing ECO, 78 s;
- final stage and GDS, 86 s (the flow 3 h 28 min in all);
- the `sge` run, 15 minutes on 8 jobs;
- the IR-drop ECO with its GDS and region DRC, 18 minutes;
- the views, 3 minutes;
- the `sge_eco` run, 11 minutes;
- the own checks, 9 minutes.

Both levels ended SIGNOFF PASS, with the same figures, DEFs and views as the
kept build.

A build needs about 40 GB of memory. Detailed routing on 8 threads peaked at
39.2 GB resident in that run, in its stubborn-tiles iteration, and no later
step went over 8.7 GB. This machine has 47 GB and a 32 GB swap file outside
the repository, which that run did not need. On a machine with less, add
swap to reach about 40 GB, or route on a machine that has it and run `make
signoff` on the smaller one over that build/, since the stamps then find the
flow done. A change of `FLOW_THREADS` changes the router's result, so the
database would then have to be signed off anew.

Keep `ECO_THREADS` the same for `make eco` and `make views`, since the views depend on the ECO's database and its stamp
holds the thread count.

`signoff` is the project's sign-off: only its SIGNOFF PASS signs the block
off. The own checks cover what it does not measure, and none of them stands
in for one of its checks.

The layout picture is made by
`openroad -python -no_init -exit scripts/layout_picture.py --odb DB --out PNG`,
the worst IR drops per rail by
`python3 scripts/ir_worst.py --ir build/signoff/sge/ir`, and the same places
with their cells and units by
`openroad -python -no_init -exit scripts/ir_units.py --odb build/flow/sge/final.odb --ir build/signoff/sge/ir`.

## Documents

- doc/specification.rst: the plan, with the floorplan, clocking and power.
- doc/interface.rst: the ports and registers, complete enough to verify from.
- doc/design_review.rst: the review findings and the test or run for each.
- model/README.rst: the reference model and the case format.
