# Metal revision 0x20 to 0x21: bit 0 of the revision field reads its tie-hi
# cell in place of its tie-lo cell. Bits 1 to 7 keep their nets.

# Release 1.2's sources commit and the SHA-256 of its final DEF (7_eco.def)
# and database (7_eco.odb), from the release run (record *Release 1.2*)
base commit d34c794
base def_sha256 0216ab8ad157ffd725a3e6bc3bd024ca084f0f2576320ada34a6bb102b34b14f
base odb_sha256 38c0278230af001d4086e69345bf3094262646c24542a9f10741430f4d9752bf

move_loads u_apb_regs.u_revision.g_bit[0].low u_apb_regs.u_revision.g_bit[0].high
