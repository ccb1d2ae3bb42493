rsd_bank closure 1: threshold voltage ECO on the routed bank
============================================================

The bank's whole sign-off run (runs/signoff_1.rst) failed on slack alone, at SS in the functional
mode. This run mends it with a scripted ECO round on the routed database, ``make closure-rsd_bank``
(``flow/closure.mk`` and ``flow/common/closure.tcl``), on 4 threads::

    setsid make closure-rsd_bank > build/logs/closure_rsd_bank_3.log 2>&1 &
    signoff run build/rsd_bank_closure.toml --out build/signoff/rsd_bank_closure -j 4

The stage reads the base ``6_final.odb``, the database that sign-off extracted, so that every net
of its SPEF matches. It holds the same layout as ``5_route.odb``, since the platform adds no metal
fill and the final stage only ties supplies. The slow and fast corners get sign-off's ``SS.spef``
and ``FF.spef`` by ``read_spef -corner``, and the functional SDC is read with the tree built, so
the port budgets count from the registers' mean arrival as sign-off counts them. The result is the
``closure`` variant of the bank, taken to ``6_final.odb``, ``.gds``, ``.spef`` and ``.v`` by the
flow's own final stage. The sign-off configuration is a copy of signoff/rsd_bank.toml with
``odb`` and ``gds`` pointed at that variant (not committed).

Cause
-----

Both misses read the same in the stage's session as in sign-off (-23.0 and -9.0 ps against -23.8
and -8.2). The worst output path at SS, with the sign-off parasitics::

    44   35.0   28.5   52.9  531.8 ^ place6488/Y (BUFx24_ASAP7_75t_L)
     1    1.1   23.8   98.6  630.4 ^ _33462_/Y (OA222x2_ASAP7_75t_R)
     1    0.9   15.4   16.2  646.6 v _33463_/Y (INVx1_ASAP7_75t_R)
     2    5.6   53.8   56.1  702.7 v _33464_/Y (OR4x1_ASAP7_75t_SL)
     1   31.6   49.0   38.1  740.8 v place4041/Y (BUFx6f_ASAP7_75t_L)
               177.0   57.2  798.1 v chain_out_data[46] (out)

The OR of the bank's beat with its chain inputs is placed in the north-west of the bank (x = 38
um), towards the north edge where its copy ``chain_out_n_data`` leaves, so ``place4041`` drives
about 110 um of wire to the east pin (31.6 fF, 177 ps of slew at the pin). The ``drive_entry`` select before it fans out to 44 loads
through three placement buffers. The input miss runs from ``bank_in_program[6]`` at the
north-west corner through a hold buffer and a BUFx2 input buffer that drives 11 loads at 80 ps of
slew. Its capture register ``u_bins.pin_equal[3]`` is clocked at 295.6 ps, 64 ps before the
registers' mean of 359.4 ps from which the 764 ps budget counts.

Fix
---

Setup repair on the sign-off parasitics, with 10 ps of margin and threshold voltage swaps first,
mended both misses: 139 cells went to SLVT (67 from LVT, 72 from RVT). A swap keeps the cell's
footprint and pins, so no wire changed and the sign-off SPEF still described every net::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 82 endpoints with setup violations.
    [INFO RSZ-0051] Resized 140 instances: 1 up, 0 up match, 0 down, 139 VT
    [INFO RSZ-0033] No hold violations found.
    closure: put _33424_ back to OR4x1_ASAP7_75t_SL from OR4x2_ASAP7_75t_SL (97 s)
    closure: cells added 0, removed 0, swapped in place 139, resized 0, moved 0, rewired 0 (101 s)
    closure: 0 nets to route (102 s)
    closure: timing after route (141 s)
    worst slack max 10.19
    worst slack min 6.47

The script detaches every signal wire before repair and attaches it again where the pins stayed.
It puts back any resize that moved pins when setup stays met without it, and it runs the detailed
router only for nets left without a wire. The one size-up that repair chose (``_33424_``) was not
needed, since slack stayed at +10.19 ps without it. The stage took 6 min 19 s to GDS (2 min 29 s for the
ECO round, the rest for the final report and the GDS).

Two earlier rounds failed, and they decided that form:

========================  ======================================================================
Round                     Outcome
========================  ======================================================================
1, every repair move      136 cells resized (3 up, 133 VT) and 1 pin swap, setup +10.19 ps in
                          the session. The incremental global router had already destroyed the
                          wires of 290 of the 293 nets on those cells (``destroyed the wires of
                          3 of 293 touched nets``). The detailed router then reworked the block
                          around them. Pin access took 4 min 15 s, the first pass left 1,332
                          violations after 24 min 42 s and the second 670 after 25 min 42 s (207
                          M1 and 407 M2 metal spacing). The third pass stopped with ``[ERROR
                          DRT-1231] Pin u_input.g_place\[3\].u_place.q\[80\]$_DFF_P_/SE does
                          not have access point``, on a flop that the ECO did not touch, after 1 h
                          9 min in all.
2, wires detached,        1 cell with new pins (``_33424_``), so 5 nets to route. The detailed
threshold voltage first   router again reworked untouched nets (283 violations at 30% of its
                          first pass, 7 min 30 s in) and was stopped after 17 min.
3, resize put back        139 swaps in place, no net rerouted, GDS.
========================  ======================================================================

A trial session between rounds 1 and 2 found where the wires went. After a threshold voltage
repair in the incremental global route mode, 312 nets had lost their wires, even with the
parasitics' source set to detailed routing, while a plain ``swapMaster`` kept the wire.

Results
-------

Sign-off figures, slack at SS and hold at FF, before (runs/signoff_1.rst) and after:

========================  ==============================  ===============================
Figure                    Before                          After
========================  ==============================  ===============================
output setup, func SS     -23.8 ps, 37 endpoints          +11.1 ps
setup, func SS            -8.2 ps, 12 endpoints           +11.0 ps
hold, func FF             +6.5 ps                         +6.5 ps
hold, func SS             +20.8 ps                        +20.8 ps
setup, shift SS           +6,580 ps                       +6,599 ps
port register skew, SS    56.1 ps                         56.1 ps
worst slew, SS            313 ps (limit 320)              313 ps
cells changed             n/a                             139 swapped to SLVT, none added
SLVT share of cells       13.5%                           13.9% (limit 28%)
cell area                 5,867.4 um2                     5,867.4 um2
power, workload at TT     45.72 mW                        45.73 mW
DRC                       0                               0
========================  ==============================  ===============================

The new worst setup path runs from ``bank_in_program[3]`` to ``u_bins.pin_equal[20]``, and the
worst output from ``chain_w_header[29]`` to ``chain_out_header[29]``. Hold did not move, since
no swapped cell lies on the worst hold paths. Every check on the design passed: slack, clocks,
electrical, equivalence (7,677 registers and 1,162 outputs proved equal to the synthesized
netlist), DRC, LVS, IR drop (0.69%), routing, placement, gatesim, bench, coverage and mutants.
The verdict was ``SIGNOFF FAIL`` on ``record`` alone, because runs/signoff.csv has no row for the
copied configuration's name and the run was not made with ``--record``. The whole run took 25
min 32 s with ``-j 4``. The flow's own final report on the closure variant gives setup +10.19 ps
and hold +4.89 ps. It reads one SPEF for both corners, as in the base run, which also read +4.89.

Own checks on the closure database: ``scripts/area_check.tcl`` passes (SLVT 5,229 of 37,606 cells,
utilization 46.4%), and the scan shift simulation of its final netlist passes (4 chains of 1,920,
1,920, 1,920 and 1,917 flops, 31 s). A second ``make closure-rsd_bank`` reports both steps up to
date.

Not run or open
---------------

- The four-state simulation and flat timing across the hierarchy were not run on the closure
  netlist, since the lookup and the top have no final netlist yet.
- The closure variant has since become the bank's database in signoff/rsd_bank.toml, the two
  slack rows left signoff/pending, and the bank's own whole run passes (runs/signoff_2.rst). The
  sign-off parasitics of the base layout that this stage reads now sit in
  ``build/signoff/rsd_bank_base``, written by ``signoff run --only parasitics`` in
  scripts/signoff.sh; in this round they were copied there from the base run of
  runs/signoff_1.rst, so the stage's hash will ask for it to run once more.
- Antennas are not judged by sign-off on this kit. The stage's own ``check_antennas`` found 0 net
  and 0 pin violations, on wires that are those of the base.
- The 139 SLVT cells raise leakage. Sign-off's power at TT rose from 45.72 to 45.73 mW; leakage
  at SS, where it is about seven times higher, was not measured.
