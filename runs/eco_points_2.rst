ECO 1 change points on the allocation-order netlist
===================================================

The bank's oldest-bin search now keeps the allocation order of the bins
(``rtl/rsd_bank_age_order.sv``, used by ``rtl/rsd_bank_bins.sv``), so the bank is synthesized
again and every auto-numbered name of *ECO 1 change points* belongs to the earlier netlist. This
record finds the signals that ECO 1 changes (*Exuma-RSD design plan*, section *ECO 1, bin loop*)
in the new synthesized netlist and gives the change list of ``flow/eco/eco1_bank.tcl`` again. The
names are those of ``build/rsd_bank/results/asap7/rsd_bank/base/1_2_yosys.v``, the synthesized
netlist of the RTL with the allocation-order oldest-bin search, at this tree's state (the bank's
RTL and ECO 1's patch of commit ``06e92bd``). A second synthesis of the same RTL with the flow's
settings gives the same netlist apart from its source paths. The change needs 6 rewired pins, 3
new cells and 3 removed cells, and it is proved equal to the patched RTL. The ECO stage and the
flow were not changed.

What the patch changes
----------------------

The oldest-bin change leaves ``eco/eco1_bank_bin_loop.patch`` as it was for these terms, so the
table of *ECO 1 change points* (section *What the patch changes*) still holds. In the bin stage
one product changes, ``miss_ready & ~hit`` ANDed with ``free_valid``, and every allocation,
record enable, age and chunk load and ``accept`` follow from it. ``miss_launch`` keeps the
unpatched term. The free-bin register loads on ``launch_valid`` where it loaded on
``launched_free``, and ``bank_in_ready``'s threshold moves by one chunk.

How the signals were found
--------------------------

The RTL was mapped to generic gates with the flow's own Yosys commands (``read_slang``,
``synth -flatten -run :fine``, ``synth -run fine:``, ``rename -wire``), which keeps its signal
names and gives every register the name that it has in the netlist. Both sides were then
evaluated in one bit-parallel pass on the same 32,768 random values of every register, input port
and macro output, and each RTL signal and each patched term written in unpatched signals was
compared with every net of the netlist, straight and inverted. The values of a register group
share a bias in each 64-pattern word. The held match is kept sparse, so that misses are common,
and the reset is mostly low. Because the comparison starts from random register values and not
from reset, the kit's flops that start at X play no part.

The comparison checks itself first. Every register's next state, every output bit and every
macro and clock-gate input of the netlist (9,080 points) agrees with the unpatched RTL on all
patterns, and 910 of them differ from the patched RTL. The lines behind the main rows::

    u_bins.miss_ready [2974 of 32768 high]: 0 nets, 0 inverted
    miss_go = miss_ready & ~hit [1780 of 32768 high]: 9 nets, 0 inverted
        _10866_ (OA31x2_SL _30264_, 8 pins, 80 through buffers)
    patched miss_go = miss_ready & ~hit & free_valid [1351 of 32768 high]: 0 nets, 0 inverted
    u_bins.launched_free [3894 of 32768 high]: 0 nets, 0 inverted
    u_bins.background_ok [4366 of 32768 high]: 1 nets, 0 inverted
        _20952_ (OA21x2_R _42858_, 1 pins, 1 through buffers)
    free_kept > 2 [25750 of 32768 high]: 0 nets, 0 inverted
    next count (free_kept - take) > 2 [26258 of 32768 high]: 0 nets, 0 inverted
    frozen bank_in_ready D [25183 of 32768 high]: 1 nets, 0 inverted
        _09701_ (AND4x1_SL _51457_, 1 pins, 1 through buffers)

A matching value is only a candidate. The inputs of the gates that the change touches were then
identified term by term on the same patterns, and the change was proved as described below.

Where the new netlist carries each signal
-----------------------------------------

Loads are counted through buffers. Names are those of the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - RTL signal
     - Net (driver, loads)
     - Note
   * - ``miss_ready``
     - none
     - merged with ``~hit`` into ``miss_ready & ~hit``
   * - ``miss_ready & ~hit``
     - ``_10866_`` (``OA31x2 _30264_``, 80), no clone
     - ``(A1 | A2 | A3) & B1``. B1 is ``_10865_`` (``AND5x1 _30263_``),
       ``stage_ready & write_room[0] & staged_valid & ~hit``. A1 and A2 (``_10764_``,
       ``_10823_``) give ``background_ok`` with ``launch_room``, and A3 is ``_10863_``
       (``OR2x2 _30261_``), ``free_valid`` or ``_10862_``, a ready oldest candidate without a
       background launch
   * - ``accept``
     - ``_10867_`` (``OR2x2 _30265_``, 21)
     - ``_10350_`` (the hit's acceptance) or ``_10866_``
   * - ``chunk_take``
     - ``_20940_`` (``OA21x2 _42843_``, 17), inverse ``_20946_`` (``NAND2x1 _42850_``, 4)
     - takes ``_10866_``, so it follows ``accept``
   * - ``allocate[i]``
     - one net for each bin, see the next table
     - every one takes ``_10866_`` or its buffers
   * - ``free_valid``
     - ``_10824_`` (``INVx1 _30221_``, 16), inverse ``_07188_`` (flop output, 22)
     -
   * - ``free_consumed``
     - none
     - the free-bin register's enable is built from ``_10865_`` and ``~free_valid``
   * - ``launch_valid``
     - ``_14887_`` (``INVx3 _35588_``, 35), inverse ``_14886_`` (``NOR2x2 _35587_``, 36)
     -
   * - ``miss_launch``
     - ``_14885_`` (``AND3x1 _35586_``, 1)
     - ``~free_valid & _10865_ & _10862_``, without ``_10866_``
   * - ``background_go``
     - ``_14883_`` (``OA211x2 _35584_``, 2)
     -
   * - ``background_ok``
     - ``_20952_`` (``OA21x2 _42858_``, 1 load, pin A1 of ``AO21x1 _42901_``)
     -
   * - ``launched_free``
     - none
     - ``_20995_`` (``AO21x1 _42901_``, 2) is exactly ``candidate_any | launched_free``,
       ``background_ok & _20954_ | candidate_any``, and feeds both the next ``free_valid``
       and the hold of ``free_index``
   * - ``background_reused``
     - none
     -
   * - ``ready_if_kept``, ``ready_if_taken``
     - none
     - ``bank_in_ready``'s D input ``_09701_`` (``AND4x1 _51457_``, 1 load) is
       ``~rst & ~core_rst`` and two compares of the free count with ``release_valid`` and
       ``take``
   * - free count, next value
     - D inputs ``_08640_`` to ``_08634_`` (bits 0 to 6, ``~rst & next``), ``_09702_``
       (bit 7, ``rst | next``)
     - checked on all patterns against ``free_kept - take``

No net of the netlist is ``free_kept`` above 1, 2 or 3, nor the next count above 1, 2 or 3.

Each bin's allocation is a net of its own, built in one of two ways. In 10 bins it is an
``OA21x2`` of ``free_onehot[i]``, ``~free_valid & candidate_onehot[i]`` and ``_10866_``, with an
``OAI21x1`` of the same inputs for the inverse. In the other 14 it is an ``AND2`` of ``_10866_``
and a select net ``target_onehot[i]``, with a ``NAND2`` for the inverse. Since ``_10866_`` will
hold only while ``free_valid`` is set, both forms then give ``free_onehot[i]``.

=====  ========================  ==========================  ==================================
Bin    ``allocate`` (loads)      inverse (loads)             select net
=====  ========================  ==========================  ==================================
0      ``_20772_`` AND2x2 (5)    ``_20738_`` NAND2x2 (24)    ``target_onehot`` ``_20737_``
1      ``_20727_`` OA21x2 (6)    ``_20692_`` OAI21x1 (25)    ``free_onehot`` ``_20690_``
2      ``_20680_`` AND2x2 (4)    ``_20645_`` NAND2x2 (27)    ``target_onehot`` ``_20644_``
3      ``_20584_`` OA21x2 (6)    ``_20547_`` OAI21x1 (24)    ``free_onehot`` ``_20545_``
4      ``_20535_`` OA21x2 (6)    ``_20499_`` OAI21x1 (25)    ``free_onehot`` ``_20497_``
5      ``_20487_`` OA21x2 (6)    ``_20447_`` OAI21x1 (25)    ``free_onehot`` ``_20445_``
6      ``_20435_`` AND2x2 (5)    ``_20397_`` NAND2x2 (24)    ``target_onehot`` ``_20396_``
7      ``_20384_`` OA21x2 (6)    ``_20350_`` OAI21x1 (25)    ``free_onehot`` ``_20348_``
8      ``_20285_`` OA21x2 (5)    ``_20251_`` OAI21x1 (26)    ``free_onehot`` ``_20249_``
9      ``_20216_`` AND2x4 (7)    ``_20196_`` NAND2x1 (24)    ``target_onehot`` ``_20195_``
10     ``_20184_`` AND2x2 (4)    ``_20149_`` NAND2x2 (27)    ``target_onehot`` ``_20148_``
11     ``_20138_`` AND2x2 (5)    ``_20101_`` NAND2x2 (24)    ``target_onehot`` ``_20100_``
12     ``_20043_`` AND2x2 (5)    ``_20008_`` NAND2x2 (24)    ``target_onehot`` ``_20007_``
13     ``_19991_`` AND2x2 (4)    ``_19956_`` NAND2x2 (27)    ``target_onehot`` ``_19955_``
14     ``_19937_`` AND2x2 (5)    ``_19896_`` NAND2x2 (26)    ``target_onehot`` ``_19895_``
15     ``_19885_`` AND2x2 (4)    ``_19847_`` NAND2x2 (27)    ``target_onehot`` ``_19846_``
16     ``_19834_`` OA21x2 (6)    ``_19800_`` OAI21x1 (25)    ``free_onehot`` ``_19797_``
17     ``_19785_`` OA21x2 (5)    ``_19751_`` OAI21x1 (26)    ``free_onehot`` ``_19748_``
18     ``_19736_`` AND2x2 (5)    ``_19701_`` NAND2x2 (26)    ``target_onehot`` ``_19700_``
19     ``_19679_`` AND2x2 (5)    ``_19631_`` NAND2x2 (26)    ``target_onehot`` ``_19630_``
20     ``_20818_`` AND2x2 (5)    ``_20784_`` NAND2x2 (24)    ``target_onehot`` ``_20783_``
21     ``_20631_`` OA21x2 (6)    ``_20596_`` OAI21x1 (25)    ``free_onehot`` ``_20594_``
22     ``_20336_`` OA21x2 (5)    ``_20298_`` OAI21x1 (26)    ``free_onehot`` ``_20296_``
23     ``_20090_`` AND2x2 (5)    ``_20057_`` NAND2x2 (25)    ``target_onehot`` ``_20056_``
=====  ========================  ==========================  ==================================

Every bin also has an ``AND2`` or ``AND3`` of one load, the D input of ``allocated_last[i]``
(the allocation with ``~rst``), which takes the bin's allocation or ``_10866_`` and needs no
change. In 14 bins its values matched ``allocate[i]`` because the reset was rare on those
patterns.

The change
----------

Because B1 of ``_30264_`` already holds every other factor of the patched term, moving its three
A pins onto ``free_valid`` makes ``_10866_`` exactly ``miss_ready & ~hit & free_valid``, and
``accept``, ``chunk_take``, the 24 allocations and the input buffer's pop follow. Three pins are
needed because the OR is split across A1 to A3 in another way than ``~miss_waits`` is written.
The free-bin register's load term ``_20995_`` becomes ``candidate_any | launch_valid`` when both
A pins of ``_42901_`` take ``launch_valid``, and that is the patched
``candidate_any | launched_free``. ``bank_in_ready`` keeps its D gate, and the next free count
above two is ANDed in. The new gate takes pin A of ``_51457_``, the registered reset, rather than
pin B, ``~core_rst``. On the previous netlist the same compare on the ``core_rst`` side gave the
only setup violation of the ECO bank (-8.7 ps at SS, *ECO run 6*).

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 16 16 32

   * - Step
     - Cell
     - Pin
     - From
     - To
     - Effect
   * - 1
     - ``_30264_`` OA31x2
     - A1
     - ``_10764_``
     - ``_10824_``
     - ``miss_ready & ~hit`` ANDed with ``free_valid``
   * - 2
     - ``_30264_`` OA31x2
     - A2
     - ``_10823_``
     - ``_10824_``
     - as step 1
   * - 3
     - ``_30264_`` OA31x2
     - A3
     - ``_10863_``
     - ``_10824_``
     - as step 1
   * - 4
     - ``_42901_`` AO21x1
     - A1
     - ``_20952_``
     - ``_14887_``
     - ``launched_free`` becomes ``launch_valid``
   * - 5
     - ``_42901_`` AO21x1
     - A2
     - ``_20954_``
     - ``_14887_``
     - as step 4
   * - 6
     - ``_51457_`` AND4x1
     - A
     - ``_06991_``
     - ``eco_ready_c``
     - ``bank_in_ready`` falls at two free chunks
   * - new
     - ``eco_ready_upper`` OR4x1
     -
     - ``_08638_``, ``_08637_``, ``_08636_``, ``_08635_`` (count D2 to D5)
     - ``eco_ready_n1``
     - one of bits 2 to 5 of the next count is set
   * - new
     - ``eco_ready_lower`` AO211x2
     -
     - ``_08639_ & _08640_``, ``_08634_``, ``_09702_`` (D1 and D0, D6, D7)
     - ``eco_ready_n2``
     - the low bits are 3, or bit 6 or 7 is set
   * - new
     - ``eco_ready_gate`` OA21x2
     -
     - ``eco_ready_n1``, ``eco_ready_n2``, ``_06991_`` (``~rst``, flop output)
     - ``eco_ready_c``
     - the next count is above two, outside the reset
   * - gone
     - ``_30261_`` OR2x2
     -
     -
     -
     - left without a load by step 3
   * - gone
     - ``_42860_`` AO22x1
     -
     -
     -
     - left without a load by step 5
   * - gone
     - ``_42858_`` OA21x2 (``background_ok``)
     -
     -
     -
     - left without a load by step 4

``_06991_`` is the root of the reset's buffer tree (311 loads), and ``_20835_``, the net on pin A
in the synthesized netlist, is one of its buffers. The ECO script matches the old net in front of
the buffers, so the root is named.

=================================  ===================================  ==========================
Figure                             Previous netlist (*ECO 1 change      This netlist
                                   points*)
=================================  ===================================  ==========================
``change_pin`` lines               7 (8 pins with the clone)            6
cells added                        3                                    3
cells removed                      1                                    3
registers, clock gates added       0                                    0
equivalence                        sign-off equiv on the closure        proved on the synthesized
                                   layout, 6 of 6 items                 netlist, two engines
=================================  ===================================  ==========================

Proof
-----

The change list was applied to ``1_synth.odb`` in OpenROAD by the procedures of
``flow/eco/points.tcl`` themselves, without its database set-up, placement and routing, and the
netlist was written out::

    eco: applied /work/main/flow/eco/eco1_bank.tcl: 6 pins rewired, 3 cells added, 3 removed (14 s)

That netlist was compared with the ECO revision's RTL, the tree's ``rtl/rsd_bank*.sv`` with
``eco/eco1_bank_bin_loop.patch`` applied to a copy. Yosys read the RTL with ``read_slang`` and
the flow's synthesis commands up to generic gates, as above, and the netlist with the kit's
Liberty functions. Registers were paired by their synthesized names (7,799 pairs, of which one,
a register of the fullest-bin tree that synthesis merged with its twin, keeps the other twin's
name in the netlist and was paired by hand). The four macros and 70 clock gates were cut on both
sides, so their outputs are shared inputs and their inputs are compared. Every register takes
the same clock on both sides::

    prep: 7799 of 7799 registers take the same clock on both sides; unpaired: []

Two engines then proved every next state, the 589 output bits and the 692 macro and clock-gate
input bits equal with the register values free. Yosys ``equiv_make``, ``equiv_simple -seq 1``,
``equiv_induct -seq 1`` and ``equiv_status -assert`` (2,188 s on one thread)::

    Found 12694 $equiv cells in equiv:
      Of those cells 12694 are proven and 0 are unproven.
      Equivalence successfully proven!

A combinational miter of the same two sides (registers unmapped with ``dffunmap`` and cut),
proved by ABC ``iprove``, counts its compare points by port, 9,080 bits in all::

    combo: gold_dff.json: 7799 registers cut, 7964 compare points
    combo: gate_dff.json: 7799 registers cut, 7964 compare points
    UNSATISFIABLE  Time =    26.80 sec

The RTL holds 172 undefined constant bits after mapping, the reads past the last place of the
input buffer (``rsd_bank_input.sv``, line 71) and of a chunk list in the reader
(``rsd_bank_reader.sv``, line 156). They are taken as 0, as the flow's synthesis does with
``setundef -zero`` before mapping. With them left free, the miter is satisfiable already for the
unchanged netlist against the unpatched RTL, so the proof does not cover other values of them.

The same commands fail on wrong inputs. With step 5 left out (``_42901_`` keeps A2 on
``_20954_``, and ``_42860_`` stays), Yosys leaves the free-bin register unproven and stops, ABC
finds a counterexample, and the random comparison shows the same six registers taking other
values::

      Of those cells 12688 are proven and 6 are unproven.
      Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$157320: \state:u_bins.free_valid_gold \state:u_bins.free_valid_gate
      Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$157319: \state:u_bins.free_index[4]_gold \state:u_bins.free_index[4]_gate
      [...] free_index[3] to free_index[0]
    ERROR: Found 6 unproven $equiv cells in 'equiv_status -assert'.

    SATISFIABLE (output = 0) Time =    28.35 sec
    selfcheck: 9080 points, 6 differ

With step 3 left out, the miter is satisfiable in 0.84 s and 633 points differ on the random
patterns. The unchanged netlist is satisfiable against the patched RTL in 1.42 s and proves equal
to the unpatched RTL in 19 s, which checks the set-up.

Not settled
-----------

- Nothing was placed, routed or timed. ``_10824_`` drives 2 more pins, ``_14887_`` 2 more and
  ``_06991_`` 1 more. The free-bin register's D paths now start at ``launch_valid``, which comes
  after ``accept`` and the hit match, where they started at ``background_ok``. The new compare
  still reads the free count's next value, after ``take`` and the borrow chain.
- The names hold for the synthesized netlist. Whether each one survives floorplan, repair and
  both closure rounds is known only when ``closure_2/6_final.odb`` exists. ``points.tcl`` stops
  at the first name or old net that it cannot find, so ``make eco-rsd_bank`` is the check.
- The proof is on the synthesized netlist, before scan flops, and covers both values of
  ``scan_en``. No gate-level simulation from reset was run, and the ECO testbench was not run
  on this netlist.

The comparison, proof and OpenROAD scripts are kept outside the repository. They ran on one
thread each, at most three at a time.
