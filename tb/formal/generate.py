#!/usr/bin/env python3
"""Sources of the mutant proofs, written from the RTL."""
import argparse
import pathlib
import re
import sys

GATE = re.compile(
    r"  sde_clock_gate (\w+) \(\n"
    r"    \.clk         \(clk\),\n"
    r"    \.enable      \((.*?)\),\n"
    r"    \.test_enable \(scan_en\),\n"
    r"    \.gated_clk   \((\w+)(?:\[(\d)\])?\)\n"
    r"  \);\n")
GATES = 8
CHECK_LINE = re.compile(r"\s*(//.*|end|endmodule|end else begin|assert \(.*\);|.*checking.*"
                        r"|always @\(posedge clk( or negedge rst_n)?\) begin|if \(!rst_n\) begin)$")

# MUTANTS
# Each edit must match the RTL exactly once, so that a change of the RTL
# stops the check instead of comparing the unit with itself.
MUTANTS = {
    "mutant24": {
        "unit": "sde_engine.v",
        "library": ["sde_engine_decoder.v", "sde_sram_512x64.v", "sde_clock_gate.v"],
        "original": "  wire read_ready = (write_pointer - read_pointer - 10'd1) < 10'd512;\n",
        "mutant": "  wire [9:0] read_distance = write_pointer - read_pointer - 10'd1;\n"
                  "  wire read_ready = {read_distance[9:7], 1'b0, read_distance[5:0]} < 10'd512;\n",
    },
    # recent[11] held at 0 in the only read of recent
    "mutant2": {
        "unit": "sde_router.v",
        "library": ["sde_word_order.v"],
        "original": "& credit_available & ~recent;\n",
        "mutant": "& credit_available & ~(recent & 16'hF7FF);\n",
    },
}


def fail(message):
    sys.exit(f"generate.py: {message}")


def formal_engine(source):
    enables = {}

    def gate_to_wire(match):
        clock, index = match.group(3), match.group(4)
        name = clock + ("_" + index if index else "")
        enables[(clock, index)] = name + "_enable"
        return f"  wire {name}_enable = {match.group(2)};\n"

    source, count = GATE.subn(gate_to_wire, source)
    if count != GATES:
        fail(f"found {count} clock gates in sde_engine.v, expected {GATES}")

    for (clock, index), enable in enables.items():
        edge = clock + (f"[{index}]" if index else "")
        header = f"always @(posedge {edge} or negedge rst_n) begin\n    if (!rst_n) begin\n"
        if source.count(header) != 1:
            fail(f"no single register block on {edge}")
        position = source.index(header)
        block = source[position:].replace(header, "always @(posedge clk or negedge rst_n) begin\n"
                                          "    if (!rst_n) begin\n", 1)
        if "    end else begin\n" not in block:
            fail(f"register block on {edge} has no else branch")
        block = block.replace("    end else begin\n", f"    end else if ({enable}) begin\n", 1)
        source = source[:position] + block

    for declaration in ("  wire stage_clock0;\n  wire stage_clock1;\n",
                        "  wire head_clock_low;\n  wire head_clock_high;\n",
                        "  wire [3:0] prefetch_clock;\n"):
        if source.count(declaration) != 1:
            fail(f"declaration not found: {declaration.strip()}")
        source = source.replace(declaration, "")
    if "sde_clock_gate" in source:
        fail("a clock gate is left in the formal engine")

    # The engine's own checks are left out. Its starving check holds only
    # with the decoder's read budget, which only the proof of mutant 4 assumes.
    checks = source.find("  // CHECKS\n")
    if checks < 0 or source.count("  // CHECKS\n") != 1:
        fail("no single CHECKS section in sde_engine.v")
    for line in source[checks:].splitlines():
        if line.strip() and not CHECK_LINE.match(line):
            fail(f"unexpected line in the CHECKS section: {line.strip()}")
    return source[:checks] + "endmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rtl = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)

    # FORMAL ENGINE
    engine = formal_engine((rtl / "sde_engine.v").read_text())
    (out / "source").mkdir(parents=True, exist_ok=True)
    (out / "source" / "sde_engine_formal.v").write_text(
        "// Written by tb/formal/generate.py from rtl/sde_engine.v.\n" + engine)

    # EQUIVALENCE FOLDERS
    for name, mutant in MUTANTS.items():
        original = (rtl / mutant["unit"]).read_text()
        if original.count(mutant["original"]) != 1:
            fail(f"{name}: the mutated line is not found once in rtl/{mutant['unit']}")
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "original.v").write_text(original)
        (folder / "mutant.v").write_text(original.replace(mutant["original"], mutant["mutant"]))
        (folder / "library.v").write_text("".join((rtl / f).read_text() for f in mutant["library"]))


if __name__ == "__main__":
    main()
