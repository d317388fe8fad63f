#!/usr/bin/env python3
"""Writes change.txt of the superlayer mask from the gate-level patch below.

Each patch cell names its type and the spare cluster that holds it, and the
script gives it the next free spare of that type in that cluster, in the
order of the cluster's spare numbers. Net and pin names are release 1.2's
(sources d34c794). Run it from the repository's root:

    python3 eco/superlayer_mask/make_change.py > eco/superlayer_mask/change.txt
"""

import sys

BASE = """\
# Release 1.2's sources commit and the SHA-256 of its final DEF (7_eco.def)
# and database (7_eco.odb), from the release run (record *Release 1.2*)
base commit d34c794
base def_sha256 0216ab8ad157ffd725a3e6bc3bd024ca084f0f2576320ada34a6bb102b34b14f
base odb_sha256 38c0278230af001d4086e69345bf3094262646c24542a9f10741430f4d9752bf
"""

# Spare numbers within a cluster, by type (specification, section Spare cells)
SPARE_NUMBERS = {
    "sg13g2_sdfrbpq_1": range(0, 4),
    "sg13g2_mux2_1": range(4, 8),
    "sg13g2_a21oi_1": range(8, 10),
    "sg13g2_o21ai_1": range(10, 12),
    "sg13g2_a22oi_1": range(12, 14),
    "sg13g2_xor2_1": range(14, 18),
    "sg13g2_nand3_1": range(18, 20),
    "sg13g2_nand2_1": range(20, 26),
    "sg13g2_nor2_1": range(26, 32),
    "sg13g2_inv_1": range(32, 36),
    "sg13g2_buf_2": range(36, 38),
    "sg13g2_dlygate4sd3_1": range(38, 40),
}

FLOP = "sg13g2_sdfrbpq_1"
MUX = "sg13g2_mux2_1"
BUFFER = "sg13g2_buf_2"
INVERTER = "sg13g2_inv_1"
NOR = "sg13g2_nor2_1"
NAND = "sg13g2_nand2_1"

# APB side: SL_MASK in FORMAT bits 24:16
# The register is on the store gate's clock like the other held registers,
# and its scan multiplexer holds it unless the address is FORMAT (net114653),
# so it needs no MUX2. A read of FORMAT takes the mask into apb_prdata in
# place of the bits' old logic, which gives 0 there for that read.
FORMAT_SELECT_N = "_037675_"
DECODING_N = "_016552_"
PWRITE = "net108368"
PWDATA = ["net108343", "net108344", "net108345", "net108346", "net108348",
          "net108349", "net108350", "net108351", "net108352"]
PRDATA_LOGIC = ["_094017_", "_094019_", "_094021_", "_094023_", "_094026_",
                "_094028_", "_094030_", "_094032_", "_094034_"]
# Bits by cluster, so that each bit's registers stand in a chain of clusters
# down the die: APB register, its copy for the core, shadow, previous shadow,
# event mask
EAST_BITS = [0, 3, 6, 2]
WEST_BITS = [1, 4, 7, 5]
APB_CLOCK = {bit: ("n0_1", "mask_apb_clock_west") for bit in WEST_BITS}
APB_CLOCK.update({bit: ("n1_2", "mask_apb_clock") for bit in EAST_BITS})
APB_CLOCK[8] = ("n1_1", "clknet_leaf_14__000577_")

# By the register's cluster: the half of the FORMAT decode on its SCE, and
# the cluster and select half of its readback MUX2, which sits beside
# apb_prdata in the APB logic
APB_PLACE = {"n0_1": ("apb", "apb", "apb"), "n1_2": ("n1_2", "n1_2", "n1_2"), "n1_1": ("n1_2", "n1_1", "apb")}

# Leaves of the APB reset tree with room under the library's fanout limit of
# eight
APB_RESET = {bit: "net123467" for bit in WEST_BITS}
APB_RESET.update(dict(zip(EAST_BITS, ["net94901", "net94901", "net94901", "net94906"])))
APB_RESET[8] = "net94906"

ARM = "_072596_"
COPY_CLOCK = {bit: ("apb", leaf, "mask_arm_west") for bit, leaf in zip(WEST_BITS, [
    "clknet_leaf_6_clk_apb", "clknet_leaf_6_clk_apb", "clknet_leaf_3_clk_apb", "clknet_leaf_3_clk_apb"])}
COPY_CLOCK.update({bit: ("n1_3", "mask_copy_clock_east", "mask_arm_east") for bit in EAST_BITS})
COPY_CLOCK[8] = ("n1_1", "clknet_leaf_0_clk_apb", "mask_arm_east")

# Core shadow: loaded with the other constants while load_constants
# (_001687_, the shadow gate's enable) is high. No leaf of that gate lies
# near a cluster with free flip-flops, so the registers take free leaves and
# the enable drives their scan multiplexers.
LOAD_CONSTANTS = "_001687_"
SHADOW_CLOCK = {bit: ("n0_2", leaf) for bit, leaf in zip(WEST_BITS, [
    "clknet_leaf_109_clk_core_north114271", "clknet_leaf_109_clk_core_north114271",
    "clknet_leaf_108_clk_core_north114271", "clknet_leaf_108_clk_core_north114271"])}
SHADOW_CLOCK.update({bit: ("n0_3", leaf) for bit, leaf in zip(EAST_BITS, [
    "clknet_leaf_89_clk_core_north114271", "clknet_leaf_89_clk_core_north114271",
    "clknet_leaf_96_clk_core_north114271", "clknet_leaf_96_clk_core_north114271"])})
SHADOW_CLOCK[8] = ("n1_1", "clknet_leaf_79_clk_core_north114271")

# One-cycle-old shadow, on free leaves
PREVIOUS_CLOCK = {bit: ("s1_2", leaf) for bit, leaf in zip(WEST_BITS, [
    "clknet_leaf_107_clk_core_south114272", "clknet_leaf_107_clk_core_south114272",
    "clknet_leaf_107_clk_core_south114272", "clknet_leaf_105_clk_core_south114272"])}
PREVIOUS_CLOCK.update({bit: ("s1_3", "clknet_leaf_120_clk_core_south114272") for bit in EAST_BITS})
PREVIOUS_CLOCK[8] = ("s1_0", "clknet_leaf_71_clk_core_south114272")

# Event mask: taken from the old shadow while u_seg_unpack.header_valid is
# high, read from its buffered copy net94232 near the south band's middle
HEADER_VALID = "net94232"
EVENT_CLOCK = {bit: ("s0_1", leaf) for bit, leaf in zip(WEST_BITS, [
    "clknet_leaf_73_clk_core_south114272", "clknet_leaf_73_clk_core_south114272",
    "clknet_leaf_73_clk_core_south114272", "clknet_leaf_89_clk_core_south114272"])}
EVENT_CLOCK.update({bit: ("s1_1", "clknet_leaf_88_clk_core_south114272") for bit in EAST_BITS})
EVENT_CLOCK[8] = ("s0_0", "clknet_leaf_78_clk_core_south114272")

# Segment mask: the event's mask bits of the incoming word, picked by its
# segment index (seg_data bits 60 and 61 from their input buffers)
SEGMENT_INDEX = ("net108433", "net108434")
SELECT_CLUSTER = {0: "s1_0", 1: "s0_0", 2: "s1_0"}
SEGMENT_CLOCK = ("s1_0", "clknet_leaf_71_clk_core_south114272")


def build():
    cells = []
    moves = []

    def cell(name, master, cluster, pins, function):
        cells.append((name, master, cluster, pins, function))

    # constant 1 for the reset pins of registers without reset
    one_clusters = {c for c, _ in list(SHADOW_CLOCK.values()) + list(PREVIOUS_CLOCK.values())
                    + list(EVENT_CLOCK.values()) + [SEGMENT_CLOCK]}
    one_clusters |= {c for c, _, _ in COPY_CLOCK.values()}
    for cluster in sorted(one_clusters):
        cell(f"one_{cluster}", INVERTER, cluster, {"Y": f"mask_one_{cluster}"}, "tie")

    # APB register, readback
    # The FORMAT decode (net114653) has no room for more loads, so it is
    # made again from its complement, once for each half of the register.
    cell("apb_clock", BUFFER, "n1_2", {"A": "clknet_leaf_19__000577_", "X": "mask_apb_clock"}, "clock")
    cell("apb_clock_west", BUFFER, "n0_1", {"A": "clknet_leaf_2__000577_", "X": "mask_apb_clock_west"}, "clock")
    for half in ("apb", "n1_2"):
        cell(f"format_{half}", INVERTER, half, {"A": FORMAT_SELECT_N, "Y": f"mask_format_{half}"}, "decode")
    for bit in range(9):
        cluster, clock = APB_CLOCK[bit]
        decode = APB_PLACE[cluster][0]
        cell(f"apb_{bit}", FLOP, cluster,
             {"CLK": clock, "SCE": f"mask_format_{decode}", "SCD": PWDATA[bit], "D": f"mask_apb_{bit}",
              "RESET_B": APB_RESET[bit], "Q": f"mask_apb_{bit}"},
             f"u_apb_regs.superlayer_mask[{bit}]")
    cell("read_cycle", NOR, "apb", {"A": DECODING_N, "B": PWRITE, "Y": "mask_read_cycle"}, "readback")
    for half in ("apb", "n1_2"):
        cell(f"read_format_n_{half}", NAND, half,
             {"A": "mask_read_cycle", "B": f"mask_format_{half}", "Y": f"mask_read_format_n_{half}"}, "readback")
    for bit in range(9):
        _, cluster, select = APB_PLACE[APB_CLOCK[bit][0]]
        cell(f"read_{bit}", MUX, cluster,
             {"S": f"mask_read_format_n_{select}", "A0": f"mask_apb_{bit}", "A1": PRDATA_LOGIC[bit],
              "X": f"mask_read_{bit}"},
             f"u_apb_regs.apb_prdata[{16 + bit}]")
        moves.append((f"u_apb_regs.apb_prdata[{16 + bit}]$_DFFE_PP0P_/D", f"mask_read_{bit}"))

    # Copy for the core, without reset, taken while a transfer is armed
    # (_072596_, the D input of u_apb_regs.armed), on free leaves of clk_apb.
    # The leaves lie in the APB logic. A far cluster's clock is a spare BUF2
    # of that cluster, whose input takes the long wire from a strong leaf,
    # since a BUF2 driving the long wire gave its registers 335 ps of slew.
    cell("copy_clock_east", BUFFER, "n1_3", {"A": "clknet_leaf_7_clk_apb", "X": "mask_copy_clock_east"}, "clock")
    cell("arm_east", BUFFER, "n1_2", {"A": ARM, "X": "mask_arm_east"}, "enable")
    cell("arm_west", BUFFER, "n1_1", {"A": ARM, "X": "mask_arm_west"}, "enable")
    for bit in range(9):
        cluster, clock, enable = COPY_CLOCK[bit]
        cell(f"copy_{bit}", FLOP, cluster,
             {"CLK": clock, "SCE": enable, "SCD": f"mask_apb_{bit}", "D": f"mask_copy_{bit}",
              "RESET_B": f"mask_one_{cluster}", "Q": f"mask_copy_{bit}"},
             f"u_apb_regs.cross_superlayer_mask[{bit}]")

    # In shift mode both clocks are one, and bit 8's copy and its shadow share
    # a cluster, so a delay cell holds the shadow's input.
    cell("copy_8_hold", "sg13g2_dlygate4sd3_1", "n1_1", {"A": "mask_copy_8", "X": "mask_copy_8_delayed"}, "hold")

    # core shadow, its enable buffered in two levels under the fanout limit
    cell("load_constants", BUFFER, "n0_2", {"A": LOAD_CONSTANTS, "X": "mask_load_constants"}, "enable")
    cell("load_constants_east", BUFFER, "n0_3", {"A": "mask_load_constants", "X": "mask_load_constants_east"},
         "enable")
    for bit in range(9):
        cluster, clock = SHADOW_CLOCK[bit]
        enable = "mask_load_constants_east" if cluster == "n0_3" else "mask_load_constants"
        source = "mask_copy_8_delayed" if bit == 8 else f"mask_copy_{bit}"
        cell(f"shadow_{bit}", FLOP, cluster,
             {"CLK": clock, "SCE": enable, "SCD": source, "D": f"mask_shadow_{bit}",
              "RESET_B": f"mask_one_{cluster}", "Q": f"mask_shadow_{bit}"},
             f"u_core_link.shadow_superlayer_mask[{bit}]")

    # old shadow and event mask
    for bit in range(9):
        cluster, clock = PREVIOUS_CLOCK[bit]
        cell(f"previous_{bit}", FLOP, cluster,
             {"CLK": clock, "D": f"mask_shadow_{bit}", "RESET_B": f"mask_one_{cluster}", "Q": f"mask_previous_{bit}"},
             f"u_seg_unpack.shadow_mask_previous[{bit}]")
    cell("header_valid", BUFFER, "s1_1", {"A": HEADER_VALID, "X": "mask_header_valid"}, "enable")
    cell("header_valid_south", BUFFER, "s0_1", {"A": "mask_header_valid", "X": "mask_header_valid_south"}, "enable")
    for bit in range(9):
        cluster, clock = EVENT_CLOCK[bit]
        enable = "mask_header_valid" if cluster == "s1_1" else "mask_header_valid_south"
        cell(f"event_{bit}", FLOP, cluster,
             {"CLK": clock, "SCE": enable, "SCD": f"mask_previous_{bit}", "D": f"mask_event_{bit}",
              "RESET_B": f"mask_one_{cluster}", "Q": f"mask_event_{bit}"},
             f"u_seg_unpack.event_mask[{bit}]")

    # segment mask by the incoming word's index, and the masked present bits
    for k in range(3):
        cluster = SELECT_CLUSTER[k]
        cell(f"select_low_{k}", MUX, cluster,
             {"S": SEGMENT_INDEX[0], "A0": f"mask_event_{k}", "A1": f"mask_event_{3 + k}", "X": f"mask_select_low_{k}"},
             f"u_seg_unpack.segment_masked[{k}]")
        cell(f"select_{k}", MUX, cluster,
             {"S": SEGMENT_INDEX[1], "A0": f"mask_select_low_{k}", "A1": f"mask_event_{6 + k}", "X": f"mask_select_{k}"},
             f"u_seg_unpack.segment_masked[{k}]")
        cluster, clock = SEGMENT_CLOCK
        cell(f"segment_{k}", FLOP, cluster,
             {"CLK": clock, "D": f"mask_select_{k}", "RESET_B": f"mask_one_{cluster}", "Q": f"mask_segment_{k}"},
             f"u_seg_unpack.segment_masked[{k}]")
        cell(f"present_{k}", MUX, "west",
             {"S": f"mask_segment_{k}", "A0": f"u_seg_unpack.word[{20 * k + 19}]", "X": f"mask_present_{k}"},
             f"u_seg_unpack.load_segment[{k}][19]")

    # superlayers 0, 3 and 6: the ports' present gates, and the lanes behind a buffer
    cell("present_0_ports", BUFFER, "west", {"A": "mask_present_0", "X": "mask_present_0_ports"}, "buffer")
    for gate in ("_121246_", "_121243_", "_121220_"):
        moves.append((f"{gate}/A", "mask_present_0_ports"))
    cell("present_0_lanes", BUFFER, "s1_2", {"A": "mask_present_0_ports", "X": "mask_present_0_lanes"}, "buffer")
    for lane in range(3):
        moves.append((f"g_lane[{lane}].u_fit_lane.segment[0][1]$_DFF_P_/D", "mask_present_0_lanes"))

    # superlayers 1, 4 and 7: the whole buffer tree behind rebuffer94505,
    # but lane 1's phi0 bit 7 shares it and is fed again unmasked
    moves.append(("rebuffer94505/A", "mask_present_1"))
    cell("phi0_near", BUFFER, "s1_1", {"A": "net94503", "X": "mask_phi0_near"}, "buffer")
    cell("phi0_far", BUFFER, "n0_3", {"A": "mask_phi0_near", "X": "mask_phi0_far"}, "buffer")
    for candidate in range(2):
        moves.append((f"g_lane[1].u_fit_lane.candidate_set[{candidate}].phi0[7]$_DFF_P_/D", "mask_phi0_far"))

    # superlayers 2, 5 and 8: the whole buffer tree behind rebuffer94768
    moves.append(("rebuffer94768/A", "mask_present_2"))
    return cells, moves


# Metal revision 0x20 to 0x21: bit 0 of the revision field reads its tie-hi
# cell in place of its tie-lo cell
REVISION_STEP = "move_loads u_apb_regs.u_revision.g_bit[0].low u_apb_regs.u_revision.g_bit[0].high"


def main():
    cells, moves = build()
    taken = {}
    out = [
        "# Superlayer mask (SL_MASK, FORMAT bits 24:16) in release 1.2's spare cells",
        "# Generated by eco/superlayer_mask/make_change.py from its gate-level patch; do not edit.",
        "",
        BASE,
    ]
    nets = set()
    for name, master, cluster, pins, function in cells:
        free = [n for n in SPARE_NUMBERS[master] if (cluster, n) not in taken]
        if not free:
            sys.exit(f"make_change: no free {master} left in spare_{cluster} for {name}")
        number = free[0]
        taken[(cluster, number)] = name
        instance = f"spare_{cluster}_{number}"
        out.append(f"# {name}")
        out.append(f"spare {instance} {master} {function}")
        for pin, net in pins.items():
            if net.startswith("mask_") and net not in nets:
                nets.add(net)
                out.append(f"net {net}")
            out.append(f"connect {instance}/{pin} {net}")
        out.append("")
    out.append("# revision field, ID bits 15:8")
    out.append(REVISION_STEP)
    out.append("")
    out.append("# loads moved onto the new nets")
    for pin, net in moves:
        if net.startswith("mask_") and net not in nets:
            nets.add(net)
            out.append(f"net {net}")
        out.append(f"connect {pin} {net}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
