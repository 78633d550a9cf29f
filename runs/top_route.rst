.. ===========================================================================
.. top_route.rst : clock tree and routing of the top level
.. ===========================================================================

=====================================
Top-level clock tree and routing
=====================================

1. Run T2: top on the partition of run E4
=========================================

Run T2 took the top (commit e12fe65) through placement, the clock tree and global routing
on the views of the repaired partition of run E4 (143.424 x 110.16 um). Placement met setup
at SS with 30,700 cells. The clock tree put the partitions' ``clk_core`` pins at about
400 ps and the top's registers at 540 to 860 ps at SS (placement parasitics), so the
partitions' registers, which their views place 195 to 267 ps behind the pin, meet the top's
at about the same time. Hold repair after the tree then inserted 5,583 buffers::

    [INFO RSZ-0046] Found 2533 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5583 hold buffers.

Global routing had no overflow (M2 25%, M6 19% used) and met setup and hold. Detailed
routing was slow: its first pass took 20 minutes on 6 threads and left 10,135 violations,
most of them end-of-line keep-outs and rechecks on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Recheck              8      0   2123      0   1268      0    265      0     32
    Short                0      2    780     20    191      4     65     10     33
    eolKeepOut           0      0   3000      0    356      0    155      0     30

The run was stopped in its second pass when the partition's outline changed (run E5), since
every result after it would be replaced.

2. Run T3: top on the partition of run E5
=========================================

The top outline was re-derived for the 137.592 x 105.84 um partition (393.984 x 246.24 um).
The bump map is unchanged, because the 50 um array and the M9 strap offsets give the same
8 x 5 bumps and feed points on the smaller die. Before hold repair the tree left these
hold misses at the fast corner, by unit (``FLW-0971`` lines of the clock-tree log)::

    u_pt_west   514     input stage of the pass-through bus
    u_fb_*      931     frame-buffer SRAM data and address pins
    u_reader    286
    u_pass_ctrl  83

The pass-through input column is clocked about 80 ps later than the output column (437
against 358 ps at SS), and its input delays count from the mean of the two, so every input
stage flop misses hold. The SRAM pins need about 50 ps of hold at every corner. Repair
inserted 6,507 hold buffers, 3 per failing endpoint.
