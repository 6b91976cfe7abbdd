Cell report of the release
==========================

The output of ``scripts/cell_report.py`` on the final database of run release
(``make cell-report CHECK_DESIGN=build/flow/results/asap7/situla_rob/eco/6_final.odb``,
which ``make signoff`` runs), copied from the run's log without change except
that the last long line is wrapped. The script writes the netlist of the
database with OpenROAD, counts every standard cell by threshold flavour, by
kind and by master, and fails on an SLVT cell or an RVT share under 30%. It is
seen to fail on tests/cases/netlist_slvt.v and netlist_low_rvt.v
(``make cell-report-bad``).

::

    cell_report: build/checks/6_final.odb
    threshold     cells   share
    RVT           48264   90.2%
    LVT            5243    9.8%
    SLVT              0    0.0%
    SRAM              0    0.0%
    total         53507

    kind             RVT     LVT    SLVT   total
    flip-flop       5865       0       0    5865
    clock gate        54       0       0      54
    buffer         10033      17       0   10050
    inverter        4707     568       0    5275
    tie              888       0       0     888
    logic          26717    4658       0   31375

    master                       RVT     LVT    SLVT
    AO21x1                      6957    1178       0
    BUFx2                       7308       8       0
    SDFHx1                      5861       0       0
    NOR2x1                      4116     464       0
    INVx1                       4108     305       0
    NAND2x1                     2979     211       0
    AO22x1                      1731      33       0
    AND2x2                      1031     529       0
    AO32x1                      1370       9       0
    AOI22x1                     1329      34       0
    OAI21x1                     1110     111       0
    AO221x1                      519     570       0
    AOI21x1                      698     318       0
    BUFx12                       892       0       0
    OR3x1                        826      27       0
    AND3x1                       704     104       0
    TIEHIx1                      768       0       0
    OA21x2                       715      34       0
    INVx2                        550     142       0
    MAJx2                        612      42       0
    BUFx3                        607       5       0
    BUFx4f                       512       0       0
    AND5x1                       490       6       0
    BUFx5                        473       2       0
    NAND3x1                      338      85       0
    XOR2x2                       316      30       0
    XNOR2x2                      306      22       0
    OR4x1                         26     260       0
    NOR2x2                        20     164       0
    BUFx6f                       166       0       0
    OA211x2                      139      10       0
    OAI22x1                       85      42       0
    TIELOx1                      120       0       0
    AOI221x1                     111       2       0
    NAND2x2                        7     105       0
    NOR3x1                        42      63       0
    OR5x1                         11      88       0
    BUFx8                         73       1       0
    INVx3                         14      58       0
    AND4x1                        19      50       0
    INVx4                          9      47       0
    ICGx1                         54       0       0
    OA22x2                        32       7       0
    AOI211x1                      32       5       0
    INVx5                         25       2       0
    OR2x2                         14      11       0
    AND3x2                         1      20       0
    AND3x4                         9       5       0
    INVx8                          1       9       0
    AO21x2                         6       1       0
    CKINVDCx5p33                   0       6       0
    OR3x4                          6       0       0
    AND2x4                         0       5       0
    INVx6                          0       5       0
    OA31x2                         4       1       0
    CKINVDCx6p67                   4       0       0
    SDFHx2                         4       0       0
    BUFx12f                        2       1       0
    CKINVDCx11                     2       0       0
    NAND3x2                        0       1       0
    NOR3x2                         0       1       0
    OR3x2                          0       1       0
    OR5x2                          0       1       0
    XNOR2x1                        0       1       0
    XOR2x1                         0       1       0

    Taps, fill and macros are not counted: 348 DECAPx10_ASAP7_75t_L, 10598 DECAPx10_ASAP7_75t_R, 578
        DECAPx1_ASAP7_75t_L, 5671 DECAPx1_ASAP7_75t_R, 738 DECAPx2_ASAP7_75t_L, 6586
        DECAPx2_ASAP7_75t_R, 440 DECAPx4_ASAP7_75t_L, 3763 DECAPx4_ASAP7_75t_R, 486
        DECAPx6_ASAP7_75t_L, 4482 DECAPx6_ASAP7_75t_R, 1337 FILLER_ASAP7_75t_L, 12165
        FILLER_ASAP7_75t_R, 1636 FILLERxp5_ASAP7_75t_L, 16086 FILLERxp5_ASAP7_75t_R, 3327
        TAPCELL_ASAP7_75t_R, 12 fakeregfile_64x64.
    cell_report: PASS, no SLVT instance, RVT 90.2% of cells against at least 30%
