# Broken scan chain copy

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import odb
from scan_shift import open_block, trace_chain


def move_scan_input(block):
    victim_chain, _ = trace_chain(block, 2)
    donor_chain, _ = trace_chain(block, 3)
    if len(victim_chain) < 2 or len(donor_chain) < 2:
        raise RuntimeError("chains 2 and 3 are not stitched")
    victim = victim_chain[len(victim_chain) // 2]
    donor = donor_chain[len(donor_chain) // 4]
    scan_input = victim.findITerm("SCD")
    old_net = scan_input.getNet()
    scan_input.disconnect()
    scan_input.connect(donor.findITerm("Q").getNet())
    print(f"break_chain: {victim.getName()}/SCD moved from {old_net.getName()} "
          f"to {donor.getName()}/Q", flush=True)


def close_clock_gate(block):
    gates = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == "sg13g2_slgcp_1"), key=lambda inst: inst.getName())
    if not gates:
        raise RuntimeError("no sg13g2_slgcp_1 in the block")
    gate = gates[0]

    # tie GATE and SCE low from a tie cell of their own
    tie = odb.dbInst_create(block, block.getDataBase().findMaster("sg13g2_tielo"), "break_chain_tie")
    low = odb.dbNet_create(block, "break_chain_low")
    tie.findITerm("L_LO").connect(low)
    for pin in ("GATE", "SCE"):
        gate.findITerm(pin).disconnect()
        gate.findITerm(pin).connect(low)
    print(f"break_chain: {gate.getName()} held closed, GATE and SCE tied low", flush=True)


def main():
    faults = {"scan_input": move_scan_input, "gate": close_clock_gate}
    if len(sys.argv) != 4 or sys.argv[3] not in faults:
        print("usage: break_chain.py DATABASE COPY scan_input|gate", flush=True)
        return 2
    block = open_block(sys.argv[1])

    # apply the fault and save the copy
    faults[sys.argv[3]](block)
    odb.write_db(block.getDataBase(), sys.argv[2])
    print(f"break_chain: wrote {sys.argv[2]}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
