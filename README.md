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

The design is **not signed off**.

- The partition's whole sign-off run gives **SIGNOFF PASS sde_group** (28
  checks passed, setup +0.117 ns, run group-eco-5 at 036e614,
  runs/sde_group_route5.rst). Its design has not changed since.
- The top's last whole sign-off run, on top-eco-4 (4bdf25a, the previous
  RTL and floorplan), gave **SIGNOFF FAIL sde_top** with 24 checks passed:
  setup -0.074 ns on six endpoints of the header FIFO's total, one
  TopMetal1 notch at routing and DRC, 148 unbuffered outer-edge ports of
  the west groups, and the two tool rows (runs/sde_top_route.rst).
- Each of those misses has since been addressed at its cause, and none of
  the fixes has yet been judged by a whole run of the top:
  - The RTL registers the selected header word before the sum (fc6b5d4,
    the new freeze). The bench, random starts, mutants and coverage pass
    on it.
  - The west groups stand off the die edges, and every outer-edge port has
    a buffer fixed at its group pin in all four contexts (die 3,405.60 x
    3,415.86 um, doc/floorplan_top.rst). `make top-floorplan-check` passes
    on the placed top and fails on a group moved flush with the die edge.
  - The router holds same-net TopMetal1 shapes to the layer's spacing, and
    the route and ECO stages end with sign-off's DRC.
  - The ECO times the nets that it changes on their placement estimate and
    re-times its routed result as sign-off does. On the kept top-eco-4
    layouts that reading equals sign-off's (runs/sde_top_eco_timer.rst).
- The top was rebuilt on these changes. top-grt-12 has no overflow and
  reads setup -0.783 ns on the word order's select. top-route-12 routed in
  1 h 34 min to no router violation (top-route-11: 3 h 14 min), and the
  first ECO pass on it read its re-extracted result at +0.103 ns of setup
  and +0.010 ns of hold, from -2.010 ns before. Its DRC gate found no
  TopMetal1 notch, but three TM2.bR violations between pdngen's unreported
  channel-repair stripes and the 8 um TopMetal2 straps, so the grid now
  has 2.2 um straps every 9 um and the floorplan stops on any stripe off
  the grid (runs/sde_top_route.rst). Built again on that grid, top-grt-13
  has no overflow and reads -0.969 ns on the same path; the route gate
  takes -1.0 ns on the evidence of that ECO pass. Its route, ECO passes,
  DRC gates and whole sign-off run are still to come.

The partition's port budgets were rebudgeted once from the first flat run
and are frozen (doc/constraints.rst). The own flat run now reads sign-off's
extraction of both levels at each corner, and on top-eco-4 it gives
sign-off's setup figure (-0.074 ns) with every port group passing in all
four contexts (runs/sde_group_rebudget.rst). Each open item stands in
`signoff/pending` with its figure.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | partition +0.117 ns at sign-off; top -0.074 ns at sign-off on top-eco-4 (6 endpoints, `u_header_store.fifo_total`), the same in the own flat run on sign-off's extraction; new top at global route -0.783 ns | `signoff run` on group-eco-5 (036e614) and top-eco-4 (4bdf25a); `make own-flat-timing` (17731f4); top-grt-12 (426077e) |
| hold, fast corner | >= 0 | partition +0.050 ns, top +0.085 ns at sign-off (top-eco-4); flat +0.050 ns | same runs |
| AXI4-Lite clock | 16.666 ns, divided from `clk` | top placed: clk_axi +2.134 ns | top-grt-6, placement report |
| link input, channel output, AXI delays | 4.2, 3.3, 7.5 ns | every port group passes flat in all four contexts at both corners (least setup +1.974 ns, least hold +0.062 ns) | `make own-flat-timing` on top-eco-4 and group-eco-5 (17731f4) |
| shift_pct (sustained workload) | >= 99 | 99.54 | bench `workload`, commit fc6b5d4 |
| compression_ratio | <= 2.0 | 1.996 | bench `workload`, commit fc6b5d4 |
| start to first bit | <= 12 cycles, spread 0 | 8 cycles on all 256 channels | bench `latency`, commit fc6b5d4 |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 20, partition 27 and 18; no survivor reaches a port of `sde_top` (doc/testbench.rst), but partition mutant 93 moves credits on `cr_return` by a cycle, which only a bench of the partition alone could catch, and none is written | `signoff run --only lock,design,bench,coverage,mutants` on fc6b5d4 with the bench of 5900656 |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; partition 100% and 100% | same runs |
| partition utilization | 52% over the L | 51.01% at global placement (synthesized cells after scan replacement and the SRAMs); placed 55.6%, routed 60.9% | `make ci-group-place` on group-eco-5's base run (acd785d) |
| die area | sde_group at most 2,780,000 um2, sde_top at most 11,770,000 um2 | 2,768,673 um2; top 11,633,053 um2 (3,405.60 x 3,415.86) | group-eco-5; top floorplan of top-grt-12 |
| plain channels | <= 40 um | 30.24 um north and south, 32.34 um east; spine 100.38 um | `make top-floorplan-check` on the placed top of top-grt-12 |
| static IR drop | 1.5% per level, 3% in all | partition VSS 0.114%, VDD 0.081%; top VSS 0.129%, VDD 0.101%; in all VSS 0.243%, VDD 0.182% | sign-off runs of group-eco-5 and top-eco-4, `make own-targets` on them |
| DRC, LVS, antennas | clean | partition pass at sign-off (862 rules); top-eco-4 LVS and antennas pass, DRC one TM1.b notch (miss) | sign-off runs of both levels |
| partition size | about 18,000 cells | 17,936 cells at synthesis with three maps (15,004 logic cells) | `make group-synth`, doc/specification.rst |
| top size | about 10,000 cells | 24,136 logic cells, 26,913 with buffers and ties; the word order 12,878 of them when synthesized apart | top synthesis at fc6b5d4, doc/specification.rst |

Figures from placement and global route rest on estimated wires, and the
top's rest on abstract views of the partition, so they are estimates.

Sign-off's placement check and its macro overlap item take each group as
its bounding box, so they count the hub's cells and the header SRAMs in the
L notches as overlapping the groups. They are listed in `signoff/pending`
as faults of the command, and `scripts/check_l_overlap.tcl`, which the top's
flow runs after placement, the tree, global routing, fill and the ECO,
stands in for them. The top's runs leave out the extra DRC rules
(`signoff/sde_top.toml`), as a release does above 10,000 cells.

The partition's routed area grew from 514,000 um2 at synthesis to 704,305
um2, and its clock tree stands out: the tree builder used `sg13g2_buf_16`
for every one of its 1,836 buffers (88,193 um2 with the gates), about four
loads each (doc/floorplan.rst). The partition has not been built again
since, so this is still open.

`make signoff` builds both levels with their ECOs, runs the command on both
and the own checks. A rebuild from an empty build folder takes longer than
one working session here: the top's detailed route alone took 3 h 14 min on
top-route-11, and the partition, the ECO passes, the DRC gates and both
whole runs come on top of it. The top's route gate takes -1.0 ns of setup
and -0.1 ns of hold at global route (flow/top.mk), since the top is
repaired again on sign-off's parasitics.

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
    make mutant-proofs       # proofs that the surviving mutants cannot change the engine (outside CI, about 20 minutes)
    make group-place         # partition through placement
    make top-place           # top through placement
    make group-final         # partition to GDS
    make group-eco           # partition ECO on its routed database
    make top-final           # top to GDS
    make top-eco1            # first top ECO pass on sign-off's parasitics of the routed top
    make top-eco2            # second pass on sign-off's parasitics of the first
    make top-floorplan-check # pin sides, channels, strips and port buffers of the placed top
    make top-final-drc       # sign-off's DRC on the routed top (base)
    make top-eco             # route fix of the second pass and sign-off's DRC on it (the final top)
    make top-eco-route-fix-bad  # the route fix must stop on two bad router reports
    make signoff             # both levels, the command and the own checks
    make handoff             # GDS, LEF, Liberty, netlist, SPEF, SDC of both levels, with a manifest
    make own-checks          # scan shift, four-state reset, flat timing, targets, SRAM wells
    make rebudget            # the partition's port budgets from a flat run
    make ci                  # what CI runs (.ci/run)

The test command that CI runs is `make ci`: model tests, the bench from
random start values, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition flow through global placement with the
floorplan, utilization and placement checks (each also run on its bad case,
which must fail), `signoff run --early` on both levels, and the DRC
verdict's bad reports.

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
