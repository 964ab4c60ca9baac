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

![sde_top routed (closing-1's base layout, placed at 05b7fb3, the last finished top, of the RTL before c8ddb7a): four L-shaped groups around the hub, with the two header SRAMs in the middle](runs/sde_top_route.png)

![sde_group routed (closing-2's ECO layout, 00b663c, signed off): the L outline with its four SRAMs](runs/sde_group_route.png)

The design is **not signed off**: the partition is (**SIGNOFF PASS
sde_group** on the mended RTL), the top is not.

- The RTL passes `rst_n` through one synchronizer whose second stage runs
  on `clk_axi` and also gates the AXI readies, so the core enters and
  leaves reset at `clk_axi` edges and no ready is high at a `clk_axi` edge
  inside a core reset. An access that would reach a core in reset is
  answered SLVERR on the AXI side (c8ddb7a). NUM_MAPS is set once for both
  levels, in `rtl/sde_config.vh` (b9307a5). Part `reset_held` of
  `reset_core` and `make bench-num-maps` fail on the RTL before these
  mends and pass on it; parts `reset_ready` and `reset_both` pass on both
  (doc/testbench.rst).
- The partition of the mended RTL is signed off: closing-2's whole run
  (`signoff run signoff/sde_group.toml --record`, 5962eb3 on the layout of
  00b663c) gave **SIGNOFF PASS sde_group**, setup +0.098 ns at slow, hold
  +0.046 ns at fast, 24.94 mW, mutants 27 of 30 and 18 of 20. closing-4
  built it again from an empty build folder to the same figures, and its
  whole run gave SIGNOFF PASS sde_group with 30 checks, `record` among
  them. It synthesizes to 17,540 cells.
- No finished layout carries the mended RTL at the top, so the mends are
  not yet signed off. closing-4's top placed with every floorplan rule
  passing and global-routed with no overflow (setup -0.186 ns, hold
  +0.027 ns on global-route parasitics, estimates), with 1,284 antenna
  diodes and no net over the ratio. Its detailed route stalled in the
  hundreds of violations over the upper header SRAM, which 62 output nets
  of the header word registers cross (runs/sde_top_route.rst), and was
  still running at this commit. The fill, the final stage, both ECO
  passes, the DRC gates and the top's whole run are still to come
  (runs/runs.rst).
- The last finished top is closing-1's, of the RTL before the mends
  (placed at 05b7fb3, whole run at a3c0d08): **SIGNOFF FAIL sde_top**, with
  setup -0.234 ns on two ends of the word order's select, the two tool
  rows open, and `record` failed on power and setup. Hold (+0.103 ns),
  DRC, LVS and antennas passed. Its build folder no longer exists.
- The top's ECO undoes a sizing round that reads worse than the timing
  before it (6a24313). It has run on the partition, not yet on a top.
- The top's synthesized count, 26,849 cells against the bar of 15,000,
  stands in `signoff/pending` with the top's setup.

The partition's port budgets were rebudgeted once from the first flat run
and are frozen (doc/constraints.rst). The own flat run reads sign-off's
extraction of both levels at each corner. On top-eco-5 it gives sign-off's
setup figure (-0.052 ns on the same endpoint) and fast hold +0.050 ns,
with every port group passing in all four contexts. Each open item stands
in `signoff/pending` with its figure.

## Targets and results

The partition's layout figures below come from closing-2 and closing-4 (the mended RTL) where they name them; the top's come from runs of the RTL before c8ddb7a.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | partition +0.098 ns (closing-2 and closing-4, mended RTL); top -0.234 ns on two ends of the word order's select (closing-1, the last finished top), -0.052 ns on one (top-eco-5), the same in the own flat run of each | `signoff run` on closing-2's partition (5962eb3), closing-1's top (a3c0d08) and top-eco-5 (793c799); `make own-flat-timing` on closing-1 and top-eco-5 |
| hold, fast corner | >= 0 | partition +0.046 ns (closing-2 and closing-4); top +0.103 ns at sign-off (closing-1), +0.087 ns (top-eco-5); flat -0.025 ns on 2 endpoints (closing-1), +0.050 ns (top-eco-5) | same runs |
| AXI4-Lite clock | 16.666 ns, divided from `clk` | top placed: clk_axi +2.134 ns | top-grt-6, placement report |
| link input, channel output, AXI delays | 4.2, 3.3, 7.5 ns | every port group passes flat in all four contexts at both corners (least setup +2.007 ns, least hold +0.119 ns in func) | `make own-flat-timing` on top-eco-5 and group-eco-5 |
| shift_pct (sustained workload) | >= 99 | 99.54 | bench `workload`, commit fc6b5d4 |
| compression_ratio | <= 2.0 | 1.996 | bench `workload`, commit fc6b5d4 |
| start to first bit | <= 12 cycles, spread 0 | 8 cycles on all 256 channels | bench `latency`, commit fc6b5d4 |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 20, partition 27 and 18; no survivor reaches a port of `sde_top` (doc/testbench.rst), but partition mutant 93 moves credits on `cr_return` by a cycle, which only a bench of the partition alone could catch, and none is written | `signoff run --only lock,design,bench,coverage,mutants` on 8c0f004 (RTL of b9307a5) |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; partition 100% and 100% | same runs |
| partition utilization | 52% over the L | 51.21% at global placement (synthesized cells after scan replacement and the SRAMs), placed 55.8% | `make group-check-place` on closing-2 (aadab22) |
| die area | sde_group at most 2,780,000 um2, sde_top at most 11,770,000 um2 | 2,768,673 um2; top 11,633,053 um2 (3,405.60 x 3,415.86) | group-eco-5; top floorplan of top-grt-12 |
| plain channels | <= 40 um | 30.24 um north and south, 32.34 um east; spine 100.38 um | `make top-floorplan-check` on the placed top of top-grt-13 |
| static IR drop | 1.5% per level, 3% in all | partition 0.222% (closing-2, worst net; group-eco-5 VSS 0.114%, VDD 0.081%); top 0.116% (top-eco-5, worst net); in all VSS 0.243%, VDD 0.182% on top-eco-4 and group-eco-5 | sign-off runs of closing-2's partition, group-eco-5 and top-eco-5 |
| DRC, LVS, antennas | clean | partition pass at sign-off (closing-2 and group-eco-6); top-eco-5 DRC, LVS and antennas pass (the command does not check the antennas of nets into the groups, see `make own-antenna`) | sign-off runs of both levels |
| partition size | about 18,000 cells (sign-off bars 27,000) | met: 17,540 cells at synthesis with three maps, 14,866 without buffers and ties | `make group-synth` with rtl/sde_config.vh, doc/specification.rst |
| top size | about 10,000 cells (sign-off bars 15,000) | missed: 24,093 logic cells, 26,849 with buffers and ties (24,136 and 26,913 at fc6b5d4); the word order 12,878 of them when synthesized apart at fc6b5d4 | closing-2's top synthesis (aadab22), doc/specification.rst, `signoff/pending` |

Figures from placement and global route rest on estimated wires, and the
top's rest on abstract views of the partition, so they are estimates.

Sign-off's placement check and its macro overlap item take each group as
its bounding box, so they count the hub's cells and the header SRAMs in the
L notches as overlapping the groups. They are listed in `signoff/pending`
as faults of the command, and `scripts/check_l_overlap.tcl`, which the top's
flow runs after placement, the tree, global routing, fill and the ECO,
stands in for them. The top's runs leave out the extra DRC rules
(`signoff/sde_top.toml`), as a release does above 10,000 cells.

`make signoff` builds both levels with their ECOs, runs the command on both
and the own checks. Its stages took these times on this kind of machine:

| stage | threads | time | run |
|---|---|---|---|
| partition, synthesis to ECO | 8 | 58 min, 1 h 22 min | closing-3, closing-4 |
| partition, whole run | 3 | 67 min, 98 min | closing-4, closing-1 |
| top, synthesis to global route | 12 | about 30 min | closing-3, closing-4 |
| top, route stage | 12 | 2 h 04 min, 3 h 13 min (ahead of the antenna repair), more than 2 h 50 min (not finished) | closing-1 (05b7fb3), closing-2, closing-4 |
| top, first ECO pass | 12 | 1 h 37 min | closing-1 |
| top, both ECO passes | 12 | about 1.5 h | top-eco-5 |
| top, whole run | 8 | about 1 h | top-eco-5 |

From an empty build folder that is at least 9 hours, longer than one working
session here, so the closing run goes on in one build folder, whose stages
are redone only when their inputs' content changes. The top's route gate
takes -1.2 ns of setup and -0.1 ns of hold at global route (flow/top.mk),
since the top is repaired again on sign-off's parasitics.

The strict antenna check on the top's GDS (`make own-antenna`,
doc/own_checks.rst) has not finished on any layout: after 90 minutes it
was still in its Metal3 step, so the antenna diodes at the group pins are
not yet checked beyond the sign-off command's antenna check. It is not
part of `make own-checks`.

The hand-off views (`make handoff`, doc/integration.rst) hold the GDS,
LEF, Liberty, netlist, SDC and sign-off's SPEF at each corner of both
levels, with the own flat run's reports; the manifest in the output folder
gives each file's run, commit and sha256. The last set, from top-eco-5 and
group-eco-5, was in a build folder that no longer exists, and none has
been written from the mended RTL.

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
    make bench-num-maps      # the num_maps run at NUM_MAPS 1 and 4
    make model               # Murphi models (outside CI)
    make mutant-proofs       # proofs that the surviving mutants cannot change the engine (outside CI, about 20 minutes)
    make group-place         # partition through placement
    make top-place           # top through placement
    make group-final         # partition to GDS
    make group-eco           # partition ECO on its routed database
    make top-route           # top through detailed route (5_2_route_main.odb, antennas not yet repaired)
    make top-route-antenna   # antenna repair rounds and fill on the routed top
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
    make own-l-overlap-cases # the L outline check on a good and three bad databases
    make own-antenna         # strict antenna check on the top's GDS (outside own-checks, several hours)
    make rebudget            # the partition's port budgets from a flat run
    make ci                  # what CI runs (.ci/run)

The test command that CI runs is `make ci`: model tests, the bench from
random start values, the num_maps run at NUM_MAPS 1 and 4, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the partition
flow through global placement with the floorplan, utilization and
placement checks (each also run on its bad case, which must fail),
`signoff run --early` on both levels, the DRC verdict's bad reports and the
L outline check's cases. A trial of `.ci/run` on a clean clone of 8994b5f
with an empty HOME passed in 1,609 s, at nice 19 beside the top's
detailed route at 12 threads (fb94dd2: 1,983 s beside the partition's),
so over the 20 minutes aimed at.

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
