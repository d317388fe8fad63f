# Metal revision 0x20 to 0x21: bit 0 of the revision field reads its tie-hi
# cell in place of its tie-lo cell. Bits 1 to 7 keep their nets.

# Release 1.2's commit and the SHA-256 of its final DEF (7_eco.def) and
# database (7_eco.odb). All three are placeholders until the 1.2 base is
# built and recorded.
base commit pending
base def_sha256 pending
base odb_sha256 pending

move_loads u_apb_regs.u_revision.g_bit[0].low u_apb_regs.u_revision.g_bit[0].high
