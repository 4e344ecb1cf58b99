#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist.py    flat netlist reader, scan chain tracer and edits
# ----------------------------------------------------------------------------

import re
import sys

# ============================================================================
# Cell pins
# ============================================================================

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT", "B_DOUT"}

BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP_CELL = re.compile(r"sg13g2_s?dfr?b?bp?q?_\d+$")
MACRO_CELL = re.compile(r"RM_IHPSG13_")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE_LOW_CELL = re.compile(r"sg13g2_tielo$")

# Pins of a macro that start an access, per port. The BIST write and read
# enables act only under BIST_EN and BIST_MEN, and may rest high while
# those are low, so they are not among these.
MACRO_ENABLE_PINS = ["MEN", "WEN", "REN", "BIST_EN", "BIST_MEN"]


class NetlistError(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

STATEMENT_HEAD = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", re.S)
ALIAS = re.compile(r"^\s*assign\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*=\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] + " "
    return text


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")

        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0].rstrip("(")

        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.assigns = 0
        aliases = []

        body = text.split(";")
        for statement in body:
            head = STATEMENT_HEAD.match(statement)
            if not head or head.group(1) in KEYWORDS:
                if re.match(r"^\s*assign\b", statement):
                    alias = ALIAS.match(statement + " ")
                    if alias:
                        aliases.append((clean_net(alias.group(1)), clean_net(alias.group(2))))
                    else:
                        self.assigns += 1
                continue
            cell = head.group(1)
            name = head.group(2).strip()
            pins = {}
            for pin, net in PIN.findall(statement[head.end():]):
                net = net.strip()
                if net.startswith("{") or net == "":
                    pins[pin] = net
                else:
                    pins[pin] = clean_net(net)
            instance = Instance(name, cell, pins)
            self.instances[name] = instance
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

        if self.assigns:
            raise NetlistError(f"{path}: {self.assigns} assign statements, which the tracer does not follow")

        # An output port joined to an internal net by an assign takes over
        # that net, so that tracing reaches the port by its own name.
        for port, net in aliases:
            if port in self.drivers or port in self.loads:
                raise NetlistError(f"{path}: assign to {port.strip()}, which is also connected to a cell")
            for instance, pin in self.loads.pop(net, []):
                instance.pins[pin] = port
                self.loads.setdefault(port, []).append((instance, pin))
            if net in self.drivers:
                instance, pin = self.drivers.pop(net)
                instance.pins[pin] = port
                self.drivers[port] = (instance, pin)
        if not self.instances:
            raise NetlistError(f"{path}: no instances")

    def cells_like(self, pattern):
        return [instance for instance in self.instances.values() if pattern.search(instance.cell)]

    # Loads reached from a net through buffers and inverters, with the parity
    def reach(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if BUFFER_CELL.match(instance.cell) and pin == "A":
                    stack.append((instance.pins.get("X", ""), parity))
                elif INVERTER_CELL.match(instance.cell) and pin == "A":
                    stack.append((instance.pins.get("Y", ""), parity ^ 1))
                else:
                    found.append((instance, pin, parity))
        return found, seen

    # Net that drives this one through buffers and inverters, with the parity
    def source(self, net):
        parity = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return net, parity
            instance, pin = driver
            if BUFFER_CELL.match(instance.cell):
                net = instance.pins.get("A", "")
            elif INVERTER_CELL.match(instance.cell):
                net = instance.pins.get("A", "")
                parity ^= 1
            else:
                return net, parity
        raise NetlistError(f"buffer loop behind net {net}")


    # Clock port behind a clock pin, through buffers and clock gates
    def clock_root(self, net):
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return net
            instance, pin = driver
            if BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell):
                net = instance.pins.get("A", "")
            elif CLOCK_GATE_CELL.match(instance.cell):
                net = instance.pins.get("CLK", "")
            else:
                return f"{instance.cell} {instance.name}"
        raise NetlistError(f"clock loop behind net {net}")


# ============================================================================
# Scan chains
# ============================================================================

def trace_chains(netlist, chain_count):
    chains = []
    problems = []
    chained = set()

    for chain in range(chain_count):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        flops = []
        parity = 0
        net = port_in
        while True:
            found, seen = netlist.reach(net)
            next_flops = [(instance, parity_step) for instance, pin, parity_step in found
                          if pin == "SCD" and SCAN_FLOP_CELL.match(instance.cell)]
            reaches_out = port_out in seen
            if reaches_out and not next_flops and flops:
                _, parity_out = netlist.source(port_out)
                break
            if len(next_flops) != 1:
                where = flops[-1].name if flops else port_in
                problems.append(f"chain {chain}: after {len(flops)} flops ({where}) the scan path reaches "
                                f"{len(next_flops)} scan inputs and {'' if reaches_out else 'not '}{port_out}")
                flops = None
                break
            instance, parity_step = next_flops[0]
            if instance.name in chained:
                problems.append(f"chain {chain}: {instance.name} is already on a chain")
                flops = None
                break
            chained.add(instance.name)
            flops.append(instance)
            parity ^= parity_step
            net = instance.pins.get("Q", "")
            if not net:
                problems.append(f"chain {chain}: {instance.name} has no Q connection")
                flops = None
                break
        if flops is None:
            chains.append(None)
            continue

        # Parity from scan_in to scan_out, for the expected pattern
        last_q = flops[-1].pins["Q"]
        source_net, parity_out = netlist.source(port_out)
        if source_net != last_q:
            problems.append(f"chain {chain}: {port_out} is not driven from {flops[-1].name}")
            chains.append(None)
            continue
        clocks = sorted({netlist.clock_root(flop.pins.get("CLK", "")) for flop in flops})
        chains.append({"chain": chain, "flops": flops, "inverted": parity ^ parity_out, "clocks": clocks})

    # A scan flop may stay off the chains only with its scan enable tied low
    excluded = []
    stray = []
    for instance in netlist.cells_like(SCAN_FLOP_CELL):
        if "SCD" not in instance.pins or instance.name in chained:
            continue
        enable = instance.pins.get("SCE", "")
        driver = netlist.drivers.get(netlist.source(enable)[0]) if enable not in ("1'b0", "1'h0") else None
        if enable in ("1'b0", "1'h0") or (driver and TIE_LOW_CELL.match(driver[0].cell)
                                           and netlist.source(enable)[1] == 0):
            excluded.append(instance.name)
        else:
            stray.append(instance.name.lstrip("\\"))
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain without SCE tied low, "
                        f"such as {', '.join(stray[:3])}")
    return chains, problems, excluded


# ============================================================================
# Macro enables
# ============================================================================

def macro_enable_pins(netlist):
    pins = []
    for instance in sorted(netlist.cells_like(MACRO_CELL), key=lambda item: item.name):
        for port in ("A", "B"):
            for kind in MACRO_ENABLE_PINS:
                pin = f"{port}_{kind}"
                if pin in instance.pins:
                    pins.append((instance, pin))
    return pins


# ============================================================================
# Edits for bad inputs
# ============================================================================

# An edit file holds lines of the form
#   tie <target> <pin> <1'b0|1'b1>
# where target is an instance name, chain:<index>:<position> (a flop by its
# place on a scan chain, counted from scan_in) or driver:<port> (the cell
# that drives an output port through buffers).
def resolve_target(netlist, target, chains):
    if target.startswith("chain:"):
        _, chain, position = target.split(":")
        entry = chains[int(chain)]
        if entry is None:
            raise NetlistError(f"edit target {target}: chain {chain} does not trace")
        return entry["flops"][int(position)].name
    if target.startswith("driver:"):
        net, _ = netlist.source(target.split(":", 1)[1])
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"edit target {target}: no driving cell")
        return driver[0].name
    if target not in netlist.instances:
        raise NetlistError(f"edit target {target}: no such instance")
    return target


def apply_edits(netlist_path, edit_path, out_path, chain_count=8):
    netlist = Netlist(netlist_path)
    chains, _, _ = trace_chains(netlist, chain_count)
    ties = []
    with open(edit_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or words[0] != "tie" or words[3] not in ("1'b0", "1'b1"):
                raise NetlistError(f"{edit_path}:{number}: cannot parse '{line.strip()}'")
            name = resolve_target(netlist, words[1], chains)
            if words[2] not in netlist.instances[name].pins:
                raise NetlistError(f"{edit_path}:{number}: {name} has no pin {words[2]}")
            ties.append((name, words[2], words[3]))
    if not ties:
        raise NetlistError(f"{edit_path}: no edits")

    with open(netlist_path) as handle:
        text = handle.read()
    for name, pin, value in ties:
        escaped = re.escape(name.strip())
        head = re.search(r"(^|\s)" + escaped + r"\s*\(", text, re.M)
        if head is None:
            raise NetlistError(f"cannot find instance {name} in the text")
        end = text.index(";", head.end())
        statement = text[head.end():end]
        changed, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s*|[^()]*?)\)", f".{pin}({value})", statement, count=1)
        if count != 1:
            raise NetlistError(f"cannot rewrite pin {pin} of {name}")
        text = text[:head.end()] + changed + text[end:]
        print(f"edit: {name} pin {pin} tied to {value}")
    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: netlist.py NETLIST EDITS OUT")
    try:
        apply_edits(sys.argv[1], sys.argv[2], sys.argv[3])
    except NetlistError as error:
        sys.exit(f"netlist edit failed: {error}")
