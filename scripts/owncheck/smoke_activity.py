#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# smoke_activity.py    port-only VCDs for a power flow smoke test
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

CORE_PERIOD_PS = 8333
FABRIC_PERIOD_PS = 20000

# Data ports toggled at random, with their widths
DATA_PORTS = [
    ("pix_valid", 1), ("pix_frame_start", 1), ("pix_line_start", 1), ("pix_data", 20),
    ("m_axis_tready", 1),
    ("ahb_hsel", 1), ("ahb_haddr", 12), ("ahb_htrans", 2), ("ahb_hwrite", 1),
    ("ahb_hsize", 3), ("ahb_hwdata", 32), ("ahb_hready", 1),
]

# Held at their functional values
STATIC_PORTS = [
    ("rst_n", 1, 1), ("hresetn", 1, 1), ("test_mode", 1, 0), ("scan_en", 1, 0),
    ("scan_in", 8, 0), ("mbist_en", 1, 0), ("mbist_start", 1, 0),
]

# Chance that a data bit changes in one core cycle
WORKLOADS = {"idle": 0.0, "partial_load": 0.05, "full_load": 0.5}


def value_text(value, width):
    if width == 1:
        return "%d" % value
    return "b" + format(value, "0%db" % width) + " "


def write_vcd(path, toggle_rate, cycles, seed):
    generator = random.Random(seed)
    codes = {}
    ports = [("clk", 1), ("hclk", 1)] + [(name, width) for name, width, _ in STATIC_PORTS] + DATA_PORTS
    for index, (name, _) in enumerate(ports):
        codes[name] = chr(33 + index)

    with open(path, "w") as handle:
        handle.write("$timescale 1ps $end\n")
        handle.write("$scope module netlist_bench $end\n$scope module centroider_tb $end\n"
                     "$scope module dut $end\n")
        for name, width in ports:
            suffix = "" if width == 1 else " [%d:0]" % (width - 1)
            handle.write("$var wire %d %s %s%s $end\n" % (width, codes[name], name, suffix))
        handle.write("$upscope $end\n$upscope $end\n$upscope $end\n$enddefinitions $end\n")

        # Initial values
        values = {name: 0 for name, _ in DATA_PORTS}
        handle.write("#0\n$dumpvars\n")
        handle.write("0%s\n0%s\n" % (codes["clk"], codes["hclk"]))
        for name, width, value in STATIC_PORTS:
            handle.write("%s%s\n" % (value_text(value, width), codes[name]))
        for name, width in DATA_PORTS:
            handle.write("%s%s\n" % (value_text(0, width), codes[name]))
        handle.write("$end\n")

        # Clock edges and data changes in time order
        end = cycles * CORE_PERIOD_PS
        events = {}
        for time in range(CORE_PERIOD_PS // 2, end, CORE_PERIOD_PS // 2):
            events.setdefault(time, []).append("clk")
        for time in range(FABRIC_PERIOD_PS // 2, end, FABRIC_PERIOD_PS // 2):
            events.setdefault(time, []).append("hclk")
        for cycle in range(1, cycles):
            events.setdefault(cycle * CORE_PERIOD_PS + 1000, []).append("data")

        clocks = {"clk": 0, "hclk": 0}
        for time in sorted(events):
            handle.write("#%d\n" % time)
            for kind in events[time]:
                if kind in clocks:
                    clocks[kind] ^= 1
                    handle.write("%d%s\n" % (clocks[kind], codes[kind]))
                    continue
                for name, width in DATA_PORTS:
                    mask = 0
                    for bit in range(width):
                        if generator.random() < toggle_rate:
                            mask |= 1 << bit
                    if mask:
                        values[name] ^= mask
                        handle.write("%s%s\n" % (value_text(values[name], width), codes[name]))
        handle.write("#%d\n" % end)


def main():
    parser = argparse.ArgumentParser(description="Write port-only VCDs of the three workloads.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, rate in WORKLOADS.items():
        path = os.path.join(arguments.out, name + ".vcd")
        write_vcd(path, rate, arguments.cycles, arguments.seed)
        print("smoke_activity: %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
