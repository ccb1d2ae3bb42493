ECO RTL 1: both functional ECOs on a patched copy
=================================================

The two ECOs were written as the patch series in ``eco/``, last regenerated against the head of
main in ``80f3dc8``. A copy of the repository at ``80f3dc8`` was unpacked with ``git archive`` into
``build/eco_rtl_check/tree``, and each patch of the copy's own ``eco/`` was first applied with
``patch -p1 --dry-run`` and then for real, in the order of *ECO revision sources*. No hunk needed
an offset or fuzz:

::

   checking file rtl/rsd_bank_bins.sv
   checking file rtl/rsd_bank_chunks.sv
   checking file tb/exuma_rsd_tb.sv
   checking file tb/rsd_bank_tb.sv
   checking file rtl/exuma_rsd.sv
   checking file rtl/rsd_ahb.sv
   checking file rtl/rsd_launch_fifo.sv
   checking file rtl/rsd_regs.sv
   checking file tb/exuma_rsd_tb.sv
   checking file tb/rsd_tb_pkg.sv

Every level was then run from the copy's root with
``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff/<level>.eco``. For the figures before, a second copy of ``80f3dc8`` ran ``--only
design,bench,coverage,mutants`` at the bank and the top without the patches. The bank's runs take
its own bench (``tb/rsd_bank_tb.sv``) into coverage and mutants beside the top-level bench.

Changes
-------

ECO 1 changes two lines of ``rsd_bank_chunks`` (``bank_in_ready`` from more than one free chunk to
more than two) and the miss path of ``rsd_bank_bins``. A miss now allocates only ``free_onehot``.
When no bin is free, the launch of that cycle still goes out, the entry is not accepted, and the
launched bin becomes the reserved free bin for the next cycle. The multiplexer between the free bin
and the launch candidate, and the reuse term, are gone.

ECO 2 adds ``launched_partial`` to the launch FIFO's counter outputs (``~launch_header[21]``,
registered with the others), an 8-bit count in ``rsd_regs`` that stops at 255 and is read at word
19, and word 19 to the AHB slave's map.

Gates and flops
---------------

Yosys ``synth`` (generic cells, one thread) of the frozen copy and of the patched copy, whose RTL
is the same at ``3fc068e`` and ``80f3dc8``. The bank is
``rsd_bank`` with its macros and clock gate cells as black boxes. The top is ``exuma_rsd`` with
``rsd_bank`` and ``rsd_lookup`` as black boxes, so only its own logic counts. ``-noabc`` keeps the
RTL's structure and so shows the change itself.

==========================  ===============  ===============  ==========================
Level and flow              Frozen           ECO revision     Difference
==========================  ===============  ===============  ==========================
``rsd_bank``, ``synth``     36,019 cells     36,020 cells     +1 cell, no flop
``rsd_bank``, ``-noabc``    39,323 cells     39,297 cells     -24 MUX, -1 OR, -1 NOT
bank flops                  7,674            7,674            0
top, ``synth``              11,054 cells     11,098 cells     +44 cells
top, ``-noabc``             11,851 cells     11,910 cells     +59 cells
top flops                   3,126            3,135            +9
clock gates                 70 bank, 19 top  70 bank, 19 top  0
==========================  ===============  ===============  ==========================

ECO 1 adds no flop and removes a 24-bit multiplexer. ECO 2 adds nine flops and about 35 gates.
Mapped to the ASAP7 RVT cells with ABC, ``rsd_bank_bins`` alone goes from 12,364 to 12,940 cells
and ``rsd_bank_chunks`` from 1,167 to 1,190, because ABC restructures the whole module. A
resynthesized bank would therefore change many more cells than the ECO needs, and the physical ECO
has to make the change on the routed netlist as a local edit.

Bench, coverage and mutants
---------------------------

The ECO tests sit in existing runs (``+test=bins``, ``+test=waves``, ``+test=resets``), so each
level keeps its twelve runs. Every check below passed, with the verdict ``SIGNOFF PARTIAL``
because of ``--only``:

=======================================  ======================  ======================
Figure                                   Frozen                  ECO revision
=======================================  ======================  ======================
``rsd_bank`` bench items                 15 of 15                15 of 15
``rsd_bank`` lines, branches             100%, 100%              100%, 100%
``rsd_bank`` mutants, all and control    93.3%, 100%             93.3%, 100%
``exuma_rsd`` bench items                16 of 16                16 of 16
``exuma_rsd`` lines, branches            99.52%, 99.05%          99.29%, 98.74%
``exuma_rsd`` mutants, all and control   100%, 95%               100%, 95%
``rsd_lookup`` bench items               not run                 15 of 15
``rsd_lookup`` lines, branches           not run                 100%, 100%
``rsd_lookup`` mutants, all and control  not run                 100%, 100%
sustained workload, testbench            3.309 rays a cycle      3.309 rays a cycle
=======================================  ======================  ======================

The workload figure is the same to the last digit. It sends eight programs to each bank, which
never misses a bin, and no bank comes near two free chunks. The twelve runs took 6.5 to 8.6 s of
RTL simulation at each level, on a shared machine. The top's coverage lost one line and one branch
that the frozen runs reached by their random draw: ``rsd_ahb.sv:118``, an access in its wait state
when the core reset becomes visible. The ECO tests change the draw of the runs they sit in.

The ECO bench kills the same mutants as the frozen one. Its burst of eight misses into 24 taken
bins, which must evict the oldest bins in their order, also kills ``miss_evicts`` stuck at 0 in
``miss_waits``, which the top-level bench alone let survive. The survivors left are those of the
frozen draw, in logic that the ECOs do not touch: ``u_launch_queue.waiting`` and
``u_reader.chunk_written`` in the bank, and ``u_bank3.u_reader.grant`` at the top.

The four-state reset check (``scripts/four_state.sh``) also passes on the patched copy, with no
unknown control output after reset.

The ECO tests print these lines in the top level's run (``build/signoff/exuma_rsd.eco/bench``),
and the bank's own bench prints ``three late entries: two take the last chunks, a miss waits for
one`` and ``43 misses, each evicting the oldest bin``:

::

   port 2 took 21 hits, so a lane holds 13 hits for a bank that takes none
   port 2 took 35 hits, so the bank took 22
   five chunk-starting rays back to back into five free chunks: CNT_CHUNK_WAIT 0 before, 0 after
   reference: age less the span of acceptance is 1
   new program after a launch: age less the span is 0, expected 0
   new program after an eviction: age less the span is 0, expected 0
   8 full and 24 partial waves: CNT_PARTIAL 24, expected 24
   254 partial waves: CNT_PARTIAL 254, expected 254
   255 partial waves: CNT_PARTIAL 255, expected 255
   264 partial waves: CNT_PARTIAL 255, expected 255
   after a write of 18: CNT_PARTIAL 255, expected 255
   after a core reset: CNT_PARTIAL 0, expected 0
   five partial waves: CNT_PARTIAL 5, expected 5
   first read after the fabric reset: status 0, CNT_PARTIAL 5
   CNT_PARTIAL 111 before the reset
   waves since the mid-count reset: CNT_PARTIAL 32, expected 32
   after both resets: CNT_PARTIAL 0, expected 0

Status 0 is OKAY. The first reads after a core reset, alone and with a fabric reset, were answered
ERROR as the interface requires.

The tests fail where they should
--------------------------------

The ECO 1 top-level bench on the frozen bank RTL fails ten checks:

::

   BENCH FAIL 7394.100 ns: bank took 23 chunk-starting entries from 24 free chunks, expected 22 (bank_in_ready low at two)
   BENCH FAIL 13517.532 ns: a miss meeting a launch: the new bin's age counts 0 cycles more than a free bin's, expected -1
   BENCH FAIL 14064.372 ns: a miss evicting the oldest bin: the new bin's age counts 0 cycles more than a free bin's, expected -1
   BENCH FAIL 14779.380 ns: miss 1 of a burst evicted program 0e71 (1 rays, reason 3), expected the oldest bin, program 0e17
   ...

The bank's own bench of the ECO revision fails there as well, in ``chunks`` (``bin 21 given its
fourth chunk: bank_in_ready 1 with 2 free chunks``) and in ``misses`` (``miss 1 evicted program
0a18 at age 4, the oldest bin is program 0a01``).

The last seven failures of the top-level bench are a fault of the frozen revision, which the frozen
bank bench accepts as such. With every bin taken, a burst of misses evicts bins that earlier misses
of the burst allocated four cycles before. The oldest search is pipelined, and its result at the
fourth cycle still rests on the ages from before the allocation, while the reallocated bin already
counts as settled at age 4. In the ECO revision the evicted bin is invalid for the cycle before its
allocation, which keeps it out of that result, so the burst evicts in age order. The margin is that
one cycle. The frozen RTL stays as it is.

The ECO 2 testbench on the frozen top RTL fails in ``waves``, ``resets`` and ``ahb``, with every
access to 0x04C answered ERROR (``read of CNT_PARTIAL (size 2) with the core domain out of reset
answered ERROR``). Two faults planted by hand in the ECO 2 RTL were caught by the ``waves`` run:
a count that wraps instead of stopping (``264 partial waves: CNT_PARTIAL reads 8, expected 255``)
and a partial bit stuck at 1 (``8 full and 24 partial waves: CNT_PARTIAL reads 32, expected 24``).
The ECO RTL with ``miss_waits`` stuck at 0 was caught by the burst of misses (``miss 1 of a burst
evicted program 0e71 (1 rays, reason 3), expected the oldest bin, program 0e17``).

Reference model
---------------

==================================================  ======  =========================
``model/rsd_model.py``, 20,000 cycles, seed 1       frozen  ``--revision eco``
==================================================  ======  =========================
sustained, launched rays a cycle                    3.379   3.379
bin_miss (33 programs in one bank)                  0.973   0.940
bin_miss, share of bank cycles with a miss waiting  0       0.0144
aged, CNT_PARTIAL                                   n/a     255 (1,083 partial waves)
==================================================  ======  =========================

What was not run
----------------

- The eviction on ``bank_in_ready`` low (second review, case 3) is not reached. At 24 bins the
  bins hold at most 96 chunks, so a bank with two free chunks or fewer always has launched waves
  waiting, and the rule cannot fire. The bench checks the reachable part: with ``WATERMARK`` 0
  and ``bank_in_ready`` low while waves wait, no bin is evicted, and the bank takes entries again
  once one chunk returns.
- No gate-level simulation, equivalence, timing or layout check ran on the ECO revision, since
  these need its netlists, and the physical ECO and the ECO revision's sign-off configurations
  are not part of this run.
- The frozen lookup was not run for the table above, because neither ECO changes it.
- The lock check ran from the copy with the locked files placed where it expects them beside the
  copy.
