#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_wrapper.py    lockstep stand-in for the labeler, from its header
# -----------------------------------------------------------------------------
# Usage: tests/lockstep/make_wrapper.py rtl/labeler.sv > wrapper.sv

import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(.*?)\s*(\w+)\s*,?\s*$")


def main():
    text = open(sys.argv[1]).read()
    start = text.index("module labeler")
    header = text[start:text.index(");", start) + 2]
    ports = [PORT.match(line).groups() for line in header.splitlines() if PORT.match(line)]
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]

    lines = [header, ""]

    # Reference outputs
    for kind, name in outputs:
        lines.append(f"  {kind} reference_{name};")
    lines.append("")

    # The version under test drives the ports, the reference gets the same
    # inputs, the macro read data included
    lines.append("  labeler_new #(.FIFO_DEPTH(FIFO_DEPTH)) u_new (.*);")
    lines.append("")
    lines.append("  labeler_old #(.FIFO_DEPTH(FIFO_DEPTH)) u_old (")
    lines.append("    .*,")
    lines.append(",\n".join(f"    .{name}(reference_{name})" for _, name in outputs))
    lines.append("  );")
    lines.append("")

    # Every output counts in every cycle of the core clock, valid or not, in
    # reset and while the unit clock is stopped
    lines.append("  longint cycles = 0;")
    lines.append("  longint mismatches = 0;")
    lines.append("")
    lines.append("  always @(posedge centroider_tb.dut.clk) begin")
    lines.append("    cycles <= cycles + 1;")
    for _, name in outputs:
        lines.append(f"    if ({name} !== reference_{name}) begin")
        lines.append("      mismatches <= mismatches + 1;")
        lines.append(f"      $error(\"LOCKSTEP {name} is %h, reference %h\", {name}, reference_{name});")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    $display(\"LOCKSTEP cycles %0d mismatches %0d\", cycles, mismatches);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
