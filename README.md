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

![sde_top placed: four L-shaped groups (outlines) around the hub logic and the two header SRAMs](runs/sde_top_place.png)

The design is **not signed off**. It is placed at both levels; the top
misses its placement timing target in the router, and the partition has a
clock tree but no routed layout yet. Each open item
stands in `signoff/pending`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | partition placed +0.457 ns; top placed -1.302 ns (estimate: partition views from its placed database) | `make group-timing`, `make top-place`, runs/runs.rst |
| hold, fast corner | >= 0 | not yet timed at sign-off | |
| AXI4-Lite clock | 16.666 ns, divided from `clk` | top placed, `clk_axi` -2.264 ns, on a path from `rst_n` through the test bypass that exists only in the flow SDC (runs/sde_top_place3.rst) | `make top-place` |
| link input, channel output, AXI delays | 4.2, 3.3, 7.5 ns | in the SDC; checked by `signoff --early` | `make ci-early` |
| shift_pct (sustained workload) | >= 99 | 99.54 | bench `workload`, commit bf06ec6 |
| compression_ratio | <= 2.0 | 1.996 | bench `workload`, commit bf06ec6 |
| start to first bit | <= 12 cycles, spread 0 | 8 cycles on all 256 channels | bench `latency`, commit bf06ec6 |
| mutants | 26 of 30 | top 28, partition 26 | `make ci-function` |
| partition utilization | 52% over the L | 55.2% of the L after placement (three maps, box 1687.68 x 1640.52 with a 763.20 x 819.42 notch) | `make ci-group-place`, runs/sde_group_place.rst |
| plain channels | <= 40 um | 30.24 um north and south, 39.48 um east | doc/floorplan_top.rst |
| static IR drop | 1.5% per level, 3% in all | not yet run | |
| partition size | about 18,000 cells | 15,004 logic cells at first synthesis with three maps | `make group-synth`, doc/floorplan.rst |
| top size | about 10,000 cells | about 17,000 cells (word order 7,840 of them) | yosys, typical Liberty |

Figures from placement rest on estimated wires and ideal clocks, and the
top's rest on abstract views of the partition, so they are estimates.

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
    make model               # Murphi models (outside CI)
    make group-place         # partition through placement
    make top-place           # top through placement
    make ci                  # what CI runs (.ci/run)

The test command that CI runs is `make ci`: model tests, `signoff run
--only lock,design,bench,mutants` on both levels, the partition flow through
global placement with the floorplan and placement checks (each also run on
its bad case, which must fail), and `signoff run --early` on both levels.

## Layout of the repository

- `rtl/`: Verilog, one module per file
- `tb/`: the top-level bench
- `model/`: reference model, case generator, Murphi models
- `tests/cases/`: generated cases and the flow's bad inputs
- `constraints/`: SDC by level and mode
- `flow/`: ORFS configuration and hook scripts by level
- `scripts/`: own checks (floorplan rules, cells against the L outline)
- `signoff/`: sign-off configurations, locked limits and `pending`
- `doc/`: specification, interface, floorplans, constraints, review table
- `runs/`: run table, run records and layout pictures
