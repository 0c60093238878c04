.. ---------------------------------------------------------------------------
.. README.rst : FLAGS bit NEW_STATUS, a metal-only ECO of every level
.. ---------------------------------------------------------------------------

==========================
NEW_STATUS flag in FLAGS
==========================

1 Change
========

Software that polls the register ring cannot tell from FLAGS whether the
status registers have changed since it last read them, and must compare
BLOCK_COUNT across reads. The change adds bit 9 of FLAGS, NEW_STATUS, to the
ring node. Every status transfer sets it, and a read of FLAGS (0x11) clears it
at the command beat, where the read value is taken. A transfer in the
clk_ring cycle of that command beat leaves it set, so a read never clears a
status that it did not return. A ring reset clears it.

The bit is held by one register on the ungated clk_ring. It has no reset pin,
and the ring reset reaches it through gates. The change is seen only on
ring_out_data, in the second data beat of a read of FLAGS (bits 15:8 of the
answer). No other port and no register of the core changes.

The change is made in metal on release 1.4 of all three levels, the block,
the derivative and the grade. Their RTL, flow, settings, constraints and
sign-off configurations stay release 1.4's, so that make rebuilds each base
exactly.

2 Files
=======

The table below lists the files of the change.

============================== ================================================================
File                           Content
============================== ================================================================
new_status.patch               RTL, model constant, case generator, the cases it writes, and
                               bit 9 in the interface document's FLAGS table
LEVEL.changes                  Change list on the level's release 1.4 routed database
route.tcl                      Routing layers of the change
LEVEL.gating                   The flag's clock gating exception, read after the base's list
LEVEL.unscanned                The flag's register, left out of the scan chains
signoff/LEVEL_new_status.toml  Sign-off of the changed level in the project copy
faults/                        Planted faults of the change
============================== ================================================================

The expected values of ring reads are computed by tests/cases/generate.py
rather than by the reference model, because the model holds no ring
registers, so the patch changes the generator and the cases it writes. The
patched generator adds two sequences to run protocol. A second FLAGS read
after the last block finds the flag clear, and twelve blocks whose status
update lands among back-to-back reads, one of them of FLAGS, move the update
across that read's command beat by about one ring beat a block. A second
FLAGS read of the same pair group must then find the flag set exactly when
the first read took the old status.

3 Copy
======

``eco/make_copy.sh PATCH OUT`` extracts the committed files of HEAD into the
empty folder OUT and applies the patch. It refuses a patch that touches the
testbench (tb/) or a limits file, because the lock check has nothing to
compare them with in a copy, and it fails unless the cases in the patch are
those that the patched generator writes. The bench and the model checks then
run in the copy as they do in the project.

4 Change lists
==============

Each list joins spare cells of the level's ring node islands to the nets of
that level's synthesized netlist, whose names differ between the levels. The
register is a spare flop that clock tree synthesis placed on a clk_ring leaf.
The table below gives the cells that each list uses.

===================== ========================== ========================== ==========================
Function              cd_tracker                 cd_tracker_x4              cd_tracker_1g25
===================== ========================== ========================== ==========================
Read of FLAGS         spare_ring_node_0_nor2_0   spare_ring_node_1_nor2_0   spare_ring_node_0_nor2_0
Held unless read      spare_ring_node_0_aoi21_0  spare_ring_node_1_aoi21_0  spare_ring_node_0_aoi21_0
Set by a transfer     spare_ring_node_1_nor2_0   spare_ring_node_1_or2_0    spare_ring_node_0_or2_0
Cleared by ring reset spare_loop_filter_3_nor2_0 spare_ring_node_1_and2_0   spare_ring_node_0_and2_0
Register new_status   spare_ring_node_0_sdff_0   spare_ring_node_1_sdff_1   spare_ring_node_0_sdff_1
Flag on a FLAGS read  spare_ring_node_1_or2_0    spare_ring_node_0_or2_0    spare_ring_node_1_or2_0
Bit 9 of read value   spare_ring_node_1_oai21_0  spare_ring_node_0_oai21_0  spare_ring_node_1_oai21_0
===================== ========================== ========================== ==========================

The block's list takes its third NOR2 from the loop filter's island 3.6 um
away. The derivative's and the grade's nearest third NOR2 lies over 11 um
from the ring node, so their lists set the flag with an OR2 and clear it with
the AND2 on the low-active ring reset, and keep every cell inside the ring
node islands.

The register stays out of the scan chains at every level. Stitching it by
metal would take its scan enable from the die-wide scan_en net and reroute a
chain's clk_ring segment, while left out it keeps every chain's length, order
and shift timing. Its scan enable stays on the island's TIELO, and the faults
of the flag's next-state cone are not observed by scan.

The change is routed on M1 to M3 with V1 and V2. M1 reaches the cell pins, M2
runs east to west and M3 north to south, which closes every list without a
violation, and the clock trunks on M4 to M7 keep their spacing.

5 Build
=======

``make eco-signoff-level LEVEL=L`` checks the level's rebuilt base against
release 1.4's checksums in eco/release_1.4, makes the copy and synthesizes
the changed RTL in it, applies the change list with the metal-only ECO stage,
writes the hand-off views, signs the changed level off in the copy, runs the
changed bench on the base layout (where it must fail at the read of FLAGS),
runs the project's own checks on the changed layout, and writes the reports
of masks, trunks and timing against the base.

The change lists and the base checksums belong to release 1.4's layouts. The
tap ingest change that followed laid every level out again, so the Makefile no
longer includes eco/eco.mk, and neither ``make signoff`` nor CI runs this ECO.
Every file here runs at commit bbe8438, with the Makefile of that commit.
