ECO revision sources
====================

The ECO revision is the frozen revision with two functional ECOs. Its RTL and testbench are made
by applying the four patches in this folder to a copy of the repository. The frozen files in
``rtl/`` and ``tb/`` are never edited, so ``make`` still rebuilds the frozen database from them.

==================================  ==========================================================
Patch, in the order applied         Changes
==================================  ==========================================================
``eco1_bank_bin_loop.patch``        ECO 1, RTL: ``bank_in_ready`` falls at two free chunks, and a
                                    bin freed by a launch is allocated one cycle later
                                    (``rtl/rsd_bank_*.sv``)
``eco1_bank_bin_loop_tb.patch``     ECO 1, testbench: the threshold, the delayed allocation and
                                    the bank that is not ready, in the top-level bench and the
                                    bank's own (``tb/``)
``eco2_partial_counter.patch``      ECO 2, RTL: register ``CNT_PARTIAL`` at 0x04C (top level
                                    only)
``eco2_partial_counter_tb.patch``   ECO 2, testbench: the partial-wave count (``tb/``)
==================================  ==========================================================

Each patch is a unified diff for ``patch -p1`` from the root of the copy, and each one expects the
patches above it to be in place. The ECO revision holds all four. The bank's RTL is changed by
the first patch alone, so the bank of the ECO revision is the same whether or not the top's ECO
is applied. The reference model is not patched: ``model/rsd_model.py --revision eco`` follows
both ECOs in the repository itself.

Copy layout
-----------

The copy is the committed tree of the repository, unpacked into ``build/eco/tree``. Paths inside
it are those of the repository, so the sign-off configurations and the flow run from the copy's
root as they run from the repository's. Make it and apply the series from the repository root:

::

   rm -rf build/eco/tree
   mkdir -p build/eco/tree
   git archive HEAD | tar -x -C build/eco/tree
   for name in eco1_bank_bin_loop eco1_bank_bin_loop_tb eco2_partial_counter eco2_partial_counter_tb; do
     patch -d build/eco/tree -p1 --batch --forward < eco/$name.patch || exit 1
   done

A patch that does not apply cleanly must stop the build: the patches are regenerated against the
head of the repository whenever the frozen files that they touch change.
