# Scan chain trace

import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

CHAIN_COUNT = 8
FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_OUT_GATE = re.compile(r"^sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def trace_back(iterm, through_gates):
    """Follow an input pin back through buffers to a port or a logic output.

    Returns (driver, inversions, reason), where driver is a dbBTerm, a dbITerm
    or None with the reason.
    """
    inversions = 0
    for _ in range(256):
        net = iterm.getNet()
        if net is None:
            return None, inversions, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is unconnected"
        source = driver(net)
        if source is None:
            return None, inversions, f"net {net.getName()} has no driver"
        if isinstance(source, odb.dbBTerm):
            return source, inversions, ""
        name = master_name(source)
        if BUFFER.match(name):
            iterm = source.getInst().findITerm("A")
        elif INVERTER.match(name):
            iterm = source.getInst().findITerm("A")
            inversions += 1
        elif through_gates and CLOCK_GATE.match(name):
            iterm = source.getInst().findITerm("CLK")
        else:
            return source, inversions, ""
    return None, inversions, f"{iterm.getInst().getName()} is more than 256 cells from a port"


def from_port(iterm, port):
    source, inversions, _ = trace_back(iterm, False)
    return isinstance(source, odb.dbBTerm) and source.getName() == port and inversions % 2 == 0


def describe(source):
    if isinstance(source, odb.dbBTerm):
        return f"port {source.getName()}"
    return f"{source.getInst().getName()}/{source.getMTerm().getName()} ({master_name(source)})"


def clock_of(flop):
    source, inversions, reason = trace_back(flop.findITerm("CLK"), True)
    if source is None:
        return None, reason
    if not isinstance(source, odb.dbBTerm):
        return None, f"clock of {flop.getName()} comes from {describe(source)}"
    if inversions % 2:
        return None, f"clock of {flop.getName()} is inverted from {source.getName()}"
    return source.getName(), ""


def trace_chain(block, index):
    """Walk from scan_out[index] back to scan_in[index], one flop at a time."""
    errors = []
    flops = []
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return flops, [f"scan_out[{index}] is missing or unconnected"]

    # step back from the port, flop by flop
    net = port.getNet()
    source = driver(net)
    inversions = 0
    seen = set()
    while True:
        if source is None:
            errors.append(f"net {net.getName()} has no driver")
            break
        if isinstance(source, odb.dbBTerm):
            if source.getName() != f"scan_in[{index}]":
                errors.append(f"chain starts at {source.getName()}, not scan_in[{index}]")
            break
        inst = source.getInst()
        name = inst.getMaster().getName()
        if BUFFER.match(name) or INVERTER.match(name):
            if INVERTER.match(name):
                inversions += 1
            iterm = inst.findITerm("A")
        elif SCAN_OUT_GATE.match(name) and from_port(inst.findITerm("B"), "scan_en"):
            iterm = inst.findITerm("A")
        elif FLOP.match(name) and source.getMTerm().getName() == "Q":
            if inst.getId() in seen:
                errors.append(f"{inst.getName()} closes a loop")
                break
            seen.add(inst.getId())
            flops.append(inst)
            iterm = inst.findITerm("SCD")
        else:
            errors.append(f"scan path passes {describe(source)}")
            break
        net = iterm.getNet()
        if net is None:
            errors.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected")
            break
        source = driver(net)
    if inversions % 2:
        errors.append(f"scan path inverts {inversions} times")
    flops.reverse()
    return flops, errors


def write_macros(block, path):
    """Write an empty module for every macro master in the block."""
    lines = ["// SRAM stubs for scan shift", ""]
    masters = sorted({inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()
                      if inst.getMaster().isBlock()}.items())
    for name, master in masters:
        widths = defaultdict(lambda: -1)
        directions = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            match = re.match(r"^(\w+)\[(\d+)\]$", mterm.getName())
            base = match.group(1) if match else mterm.getName()
            if match:
                widths[base] = max(widths[base], int(match.group(2)))
            directions[base] = "output" if mterm.getIoType() == "OUTPUT" else "input"
        ports = sorted(directions)
        lines.append(f"module {name} ({', '.join(ports)});")
        for port in ports:
            width = f"[{widths[port]}:0] " if widths[port] >= 0 else ""
            lines.append(f"  {directions[port]} {width}{port};")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return [name for name, _ in masters]


def open_block(path):
    if not Path(path).is_file():
        raise RuntimeError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def stitched(block):
    """True when every scan flop has its scan input connected."""
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    return bool(flops) and all(inst.findITerm("SCD").getNet() is not None for inst in flops)


def trace(block, chains_path, macros_path):
    failed = False
    lines = []
    chained = defaultdict(list)

    # trace each chain and its clock
    for index in range(CHAIN_COUNT):
        flops, errors = trace_chain(block, index)
        clocks = defaultdict(int)
        for flop in flops:
            chained[flop.getId()].append(index)
            clock, reason = clock_of(flop)
            if clock is None:
                errors.append(reason)
                clock = "none"
            clocks[clock] += 1
        if len(clocks) > 1:
            errors.append("mixes clocks " + ", ".join(f"{name} ({count})" for name, count in sorted(clocks.items())))
        clock = "+".join(sorted(clocks)) or "none"
        first = flops[0].getName() if flops else "-"
        last = flops[-1].getName() if flops else "-"
        status = "ok" if not errors and flops else "broken"
        if not flops:
            errors.append("holds no flop")
        print(f"scan_shift: traced chain {index}: {len(flops)} flops, clock {clock}, {first} to {last}", flush=True)
        for error in errors:
            print(f"scan_shift: chain {index} broken: {error}", flush=True)
        failed = failed or bool(errors)
        lines.append(f"{index} {len(flops)} {clock} {status}")

    # check scan enables and coverage
    scan_flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    for inst in scan_flops:
        source, inversions, reason = trace_back(inst.findITerm("SCE"), False)
        if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en" or inversions % 2:
            print(f"scan_shift: {inst.getName()}/SCE is not driven by scan_en ({reason or describe(source)})", flush=True)
            failed = True
    missing = [inst for inst in scan_flops if inst.getId() not in chained]
    for inst in missing[:10]:
        print(f"scan_shift: {inst.getName()} is on no chain", flush=True)
    if missing:
        print(f"scan_shift: {len(missing)} of {len(scan_flops)} scan flops are on no chain", flush=True)
        failed = True
    shared = [key for key, owners in chained.items() if len(owners) > 1]
    if shared:
        print(f"scan_shift: {len(shared)} flops lie on more than one chain", flush=True)
        failed = True
    print(f"scan_shift: {len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on chains", flush=True)

    Path(chains_path).write_text("\n".join(lines) + "\n")
    macros = write_macros(block, macros_path)
    print(f"scan_shift: stubs for {', '.join(macros) or 'no macros'}", flush=True)
    return 1 if failed else 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "stitched":
        return 0 if stitched(open_block(sys.argv[2])) else 3
    if len(sys.argv) == 5 and sys.argv[1] == "trace":
        return trace(open_block(sys.argv[2]), sys.argv[3], sys.argv[4])
    print("usage: scan_shift.py stitched DATABASE | trace DATABASE CHAINS MACROS", flush=True)
    return 2


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"scan_shift: FAIL, the trace could not run: {error}", flush=True)
        status = 1
    sys.exit(status)
