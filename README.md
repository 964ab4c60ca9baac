# Sandflat-SDE

Sandflat-SDE is the compressed scan delivery engine of a tester channel
ASIC, in IHP SG13G2 at 120 MHz. It takes a compressed scan stream of 128
bits a cycle from the pattern-memory controller over a valid/ready link and
drives 256 scan channels with one bit each per cycle. The top level
`sde_top` holds the link FIFO, a header store with two 256x64 SRAMs, the
router, the pattern sequencer and an AXI4-Lite slave. The partition
`sde_group` holds four decode engines, each with a 512x64 SRAM, and a
transpose crossbar with three register-held maps; it is hardened once and
placed four times in L outlines around the hub.

![sde_top routed: four L-shaped groups around the hub, with the two header SRAMs in the middle](runs/sde_top_route.png)

![sde_group routed: the L outline with its four SRAMs](runs/sde_group_route.png)

The design is **not signed off**. The partition was implemented again on
the frozen budgets and RTL, with an ECO on its routed database, and its
whole sign-off run gives **SIGNOFF PASS sde_group** (28 checks passed,
setup +0.117 ns, run group-eco-5, runs/sde_group_route5.rst).

The top's layout of record is top-eco-4: the top placed with each scan
chain ending on a register with a reset (top-route-11, routed to no router
violation), then two ECO passes on sign-off's parasitics, the second on
the first one's extracted result, that buffer the hub's single-size
drivers on long wires, size cells, and put a delay cell before each flop
input that hold repair leaves below zero, and a last stage that routes
again the one net that the second pass's route left shorted
(runs/sde_top_route.rst). Its whole sign-off run (commit 4bdf25a, with the
route fix of f1d8aaa) gives **SIGNOFF FAIL sde_top** (24 checks passed):
grid, IR drop, crossings, antennas, LVS, gate-level simulation and the
rest pass; setup misses by 0.074 ns on 6 endpoints of the header FIFO's
total (top-eco-1: -0.598 ns on 376), hold is met (+0.085 ns), routing and
DRC each find one TopMetal1 notch on the rerouted net, and the unbuffered
ports of the west groups' outer edges and the two checks that take each
group as its bounding box stay open. The four-state run, the scan shift through
every chain and the flat run (setup +0.173 ns, hold +0.051 ns) pass on it.
The partition's port budgets were rebudgeted once from the first flat run
and are frozen (doc/constraints.rst). Measured again on the final layouts,
every port group passes flat in all four contexts
(runs/sde_group_rebudget.rst). The RTL is frozen at commit 545d28b.
Each open item stands in `signoff/pending` with its figure.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | partition: +0.117 ns at sign-off; top: -0.074 ns at sign-off (maximum RC, 6 endpoints, all `u_header_store.fifo_total`; top-eco-1: -0.598 ns); flat on the flow's nominal SPEFs: +0.173 ns | `signoff run` on group-eco-5 (036e614) and on top-eco-4 (4bdf25a), `make own-flat-timing` on both |
| hold, fast corner | >= 0 | partition +0.050 ns, top +0.085 ns at sign-off; flat +0.051 ns | same runs |
| AXI4-Lite clock | 16.666 ns, divided from `clk` | top placed: clk_axi +2.134 ns | top-grt-6, placement report |
| link input, channel output, AXI delays | 4.2, 3.3, 7.5 ns | in the SDC; checked by `signoff --early` | `make ci-early` |
| shift_pct (sustained workload) | >= 99 | 99.54 | bench `workload`, commit 5553bb6 |
| compression_ratio | <= 2.0 | 1.996 | bench `workload`, commit 5553bb6 |
| start to first bit | <= 12 cycles, spread 0 | 8 cycles on all 256 channels | bench `latency`, commit 5553bb6 |
| mutants | 26 of 30, 14 of 20 in control | top 27 and 19, partition 27 and 18 | `signoff run --only bench,coverage,mutants,gatesim` with the mended bench, on the frozen RTL (545d28b) |
| coverage | 90% lines and branches | partition 100% lines, 100% branches; top 100% lines, 99.72% branches | same runs, on the frozen RTL (545d28b) |
| partition utilization | 52% over the L | 55.4% placed, 60.9% routed (miss) | `make ci-group-place`, `make own-targets` on group-eco-5 |
| plain channels | <= 40 um | 30.24 um north and south, 39.48 um east (placed) | `make own-targets` on the placed top |
| static IR drop | 1.5% per level, 3% in all | partition VSS 0.114%, VDD 0.081%; top VSS 0.129%, VDD 0.101%; in all VSS 0.243%, VDD 0.182% | sign-off runs of group-eco-5 and top-eco-4, `make own-targets` on them |
| DRC, LVS, antennas | clean | partition: pass at sign-off (862 rules); top: LVS and antennas pass, DRC one TM1.b notch (miss) | sign-off runs of both levels |
| partition size | about 18,000 cells | 15,004 logic cells at first synthesis with three maps | `make group-synth`, doc/floorplan.rst |
| top size | about 10,000 cells | about 17,000 cells (word order 7,840 of them) | yosys, typical Liberty |

Figures from placement rest on estimated wires and ideal clocks, and the
top's rest on abstract views of the partition, so they are estimates.

Sign-off's placement check and its macro overlap item take each group as
its bounding box, so they count the hub's cells and the header SRAMs in the
L notches as overlapping the groups. They are listed in `signoff/pending`
as faults of the command, and `scripts/check_l_overlap.tcl`, which the top's
flow runs after placement, the tree, global routing, fill and the ECO,
stands in for them. The top's runs leave out the extra DRC rules
(`signoff/sde_top.toml`), as a release does above 10,000 cells.

`make signoff` builds both levels with their ECOs. The top's route gate
takes -0.5 ns of setup and -0.1 ns of hold at global route (top-grt-11:
-0.280 and -0.094 ns), since the top is repaired again on sign-off's
parasitics (flow/top.mk). The top's ECO reads setup 0.2 to 0.3 ns better
in its own session after its edits than sign-off does on the result
(top-eco-2: +0.117 against -0.193 ns), while a session that starts from
sign-off's SPEFs reads as sign-off does; hence the second pass, and the
wider window for buffering single-size drivers. The cause of the gap is
not settled.

The project's own checks (`make own-checks`, doc/own_checks.rst) cover scan
shift, the four-state reset run, flat timing, the targets above that the
command does not measure, and the header SRAM wells. No SDC limits the
clock slew, so there is no clock slew script.

## Required tools

- `signoff`, the project's sign-off command (its verdict is the only
  sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, and
  the IHP SG13G2 kit in `$PDK_ROOT`
- Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout,
  Python 3
- `rumur` (Debian package) for `make model`, which CI does not run

## Use

    make model-test          # reference model self-tests and case check
    make bench               # the twelve bench runs on the RTL
    make bench-random-start  # the same runs from random start values
    make model               # Murphi models (outside CI)
    make group-place         # partition through placement
    make top-place           # top through placement
    make group-final         # partition to GDS
    make group-eco           # partition ECO on its routed database
    make top-final           # top to GDS
    make top-eco1            # first top ECO pass on sign-off's parasitics of the routed top
    make top-eco2            # second pass on sign-off's parasitics of the first
    make top-eco             # the second pass's violating nets routed again (the final top)
    make top-eco-route-fix-bad  # the route fix must stop on two bad router reports
    make signoff             # both levels, the command and the own checks
    make handoff             # GDS, LEF, Liberty, netlist, SPEF, SDC
    make own-checks          # scan shift, four-state reset, flat timing, targets, SRAM wells
    make rebudget            # the partition's port budgets from a flat run
    make ci                  # what CI runs (.ci/run)

The test command that CI runs is `make ci`: model tests, the bench from
random start values, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition flow through global placement with the
floorplan and placement checks (each also run on its bad case, which must
fail), and `signoff run --early` on both levels.

## Layout of the repository

- `rtl/`: Verilog, one module per file
- `tb/`: the top-level bench
- `model/`: reference model, case generator, Murphi models
- `tests/cases/`: generated cases and the flow's bad inputs
- `constraints/`: SDC by level and mode
- `flow/`: ORFS configuration and hook scripts by level
- `scripts/`: own checks (floorplan rules, cells against the L outline, scan shift, four-state reset, flat timing, targets, header SRAM wells)
- `signoff/`: sign-off configurations, locked limits and `pending`
- `doc/`: specification, interface, floorplans, constraints, review table
- `runs/`: run table, run records and layout pictures
