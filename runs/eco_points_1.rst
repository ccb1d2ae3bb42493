ECO 1 change points
===================

ECO 1 changes a few signals of the bank's bin stage and chunk pool (*Exuma-RSD design plan*,
section *ECO 1, bin loop*). The ECO stage of *ECO run 3: both functional ECOs routed* still rewired
874 pins and added 2,400 cells, and that record concluded that no net of the flattened netlist
carries the allocation or the miss's acceptance alone. This record locates the changed signals in
the frozen netlist by function. Each bin's allocation and the miss's acceptance (merged with
``~hit``) are nets of their own, and only ``miss_ready`` alone and the two compares of the chunk
pool are merged into other gates. A change of 8 rewired pins and 3 new cells follows, and the
sign-off command's equivalence check proves it equal to the patched RTL's synthesised netlist. The
frozen netlist is the bank's closure layout
(``build/rsd_bank/results/asap7/rsd_bank/closure/6_final.odb`` and its ``6_final.v``), where the
ECO revision starts. The ECO stage and the flow were not changed.

What the patch changes
----------------------

The patch (``eco/eco1_bank_bin_loop.patch``) renames the frozen ``miss_ready`` expression to
``miss_try`` and keeps it, so every term below can be written in frozen signals. Each row was
checked against ``rtl/rsd_bank_bins.sv`` and ``rtl/rsd_bank_chunks.sv``.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Signal
     - Patched, in frozen signals
     - Against the list
   * - ``miss_ready``
     - ``miss_ready & free_valid``
     - holds
   * - ``accept``
     - ``hit ? accept : (miss_ready & free_valid)``
     - changes, not listed
   * - ``chunk_take``
     - ``accept & needs_chunk``, so it follows ``accept``
     - changes, not listed
   * - ``allocate[i]``
     - ``allocate[i] & free_valid``
     - holds
   * - ``free_consumed``
     - unchanged, ``miss_ready & ~hit & free_valid``
     - not listed
   * - ``miss_launch``
     - unchanged, since it takes ``miss_try``
     - holds
   * - ``background_go``, ``launch_valid``
     - unchanged
     - not listed
   * - ``launched_free``
     - ``launch_valid``
     - holds
   * - ``ready_if_kept``
     - ``free_kept > 2``, which is the frozen ``ready_if_taken``
     - holds
   * - ``ready_if_taken``
     - ``free_kept > 3``
     - holds

``background_go`` keeps its value because ``hit_background`` needs a hit, and on a hit ``accept``
is unchanged. ``background_reused`` leaves the design. Note that ``allocate[i]`` is
``(miss_ready & ~hit) & target_onehot[i]``, and ``target_onehot`` equals ``free_onehot`` while
``free_valid`` is set. So in the bin stage one product changes, ``miss_ready & ~hit`` ANDed with
``free_valid``, and every bin's allocation, record enable, age and chunk load follow from it. The
free-bin register must also take the launched bin after a miss that found no free bin, and
``bank_in_ready``'s threshold moves by one chunk.

How the signals were found
--------------------------

The frozen RTL and the closure netlist were simulated in Icarus with the same testbench, and the
trace of each of 311 RTL signals (among them the patched terms of the table, built from frozen
signals) was compared with the trace of each of the netlist's 37,509 nets, straight and inverted.
The testbench drives the bank as the top does, against its credits and ``bank_in_ready``, with
late entries, phases of 10 to 64 programs, aging, the watermark and stretches without ``take``.
Run A has 6,000 cycles. Run B has 8,000 and first runs the bank out of chunks the way the bank's
own bench does (four one-ray waves, eight full waves held, 24 bins of 24 rays and one more ray for
23 of them, then two late entries), so that ``free_kept`` reaches 0.

The kit's flop model starts at X, and the bank's registers without reset (bin ages and records)
held the netlist's control at X: in a first run with it, 30,105 of 37,509 nets were unknown in the
last cycle. The netlist runs below replace ``SDFHx1`` and ``SDFHx4`` with a two-state model that
starts at 0. After that, every output of the netlist agrees with the RTL in every cycle of run B::

    match: 7960 cycles, 311 RTL probes, 37509 nets
    match: port:bank_in_ready agrees, 7814 cycles high
    match: port:bank_in_credit agrees, 3530 cycles high
    match: port:evt_chunk_wait agrees, 138 cycles high
    match: 36971 nets without an unknown value, 24961 distinct traces

A matching trace is only a candidate. The chunk pool's signals were therefore also evaluated
exhaustively: every net of the netlist was computed from the Liberty functions of its cells on all
2,048 values of the free count, ``release_valid``, ``accept`` and ``needs_chunk``, with every
other register at random, and twice with different random values. Nets that depend on nothing else
were compared with each compare of the table.

Where the frozen netlist carries each signal
--------------------------------------------

Loads are counted through buffers. Names are those of the closure netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - RTL signal
     - Frozen net (driver, loads)
     - Note
   * - ``miss_ready``
     - none
     - merged with ``~hit`` into ``miss_ready & ~hit``
   * - ``miss_ready & ~hit``
     - ``_10651_`` (``AO22x2 _30661_``, 74) and its clone ``net8197`` (``AO22x1 clone8201``, 11)
     - its products are ``free_valid & _09881_`` (a miss into a free bin) and
       ``_10456_ & _09953_`` (a miss that evicts)
   * - ``accept``
     - ``_10644_`` (``AO221x2 _30650_``, 18), inverse ``_10654_`` (``NOR2x2 _30664_``, 4)
     - the AO221 repeats both products of ``_10651_``
   * - ``allocate[i]``
     - one net for each bin, see the next table
     - ``miss_ready & ~hit`` times a bin select. The record enables keep their names
       (``u_bins.g_bin[i].u_record.enable``, a ``NAND2x1`` each)
   * - ``free_valid``
     - ``_09862_`` (``INVx1 _29866_``, 18), inverse ``_04213_`` (flop output, 21)
     -
   * - ``free_consumed``
     - none
     - the product ``free_valid & _09881_``
   * - ``launch_valid``
     - ``_14711_`` (``INVx2 _36017_``, 29), ``_09463_`` (``AND2x4 _43749_``, 4), inverse
       ``_14710_`` (``OR2x6 _36016_``, 6)
     -
   * - ``miss_launch``
     - none found
     - not traced further
   * - ``launched_free``
     - inverse only, ``_21401_`` (``OR2x2 _43894_``, 1 load, pin A3 of ``AO32x1 _43895_``)
     - the free-bin register's own next state rebuilds it in ``AOI221x1 _51488_`` from
       ``miss_ready & ~hit``, ``~background_go`` and ``~free_valid``
   * - ``background_reused``
     - ``_14665_`` (``AND3x1 _35971_``, 2)
     -
   * - ``ready_if_kept``, ``ready_if_taken``
     - none
     - ``bank_in_ready``'s D input ``_28573_`` (``OA211x2 _52205_``, 1 load) is
       ``(free_kept - take) > 1``, with ``take`` folded in as ``accept & needs_chunk``

The lines of run B behind the first and last rows::

    miss_ready [3394 high]: 0 nets, 0 inverted
    miss_go [976 high]: 7 nets, 0 inverted
        _10651_ (AO22x2 _30661_/Y, fanout 12)
        net8197 (AO22x1 clone8201/Y, fanout 11)
    ready_if_kept [7815 high]: 0 nets, 0 inverted
    ready_if_taken [7809 high]: 0 nets, 0 inverted
    ready_next [7814 high]: 1 nets, 0 inverted
        _28573_ (OA211x2 _52205_/Y, fanout 1)
    launched_free [727 high]: 0 nets, 1 inverted
        ~_21401_ (OR2x2 _43894_/Y, fanout 1)

The exhaustive evaluation over the whole netlist agrees. No net anywhere is one of the compares,
and the D input is the frozen next value of ``bank_in_ready``::

    chunk_global: 582 of 37581 driven nets depend only on free_count, release, accept and needs_chunk
    free_kept > 1 (frozen ready_if_kept): no net
    free_kept > 2 (frozen ready_if_taken, patched ready_if_kept): no net
    free_kept > 3 (patched ready_if_taken): no net
    frozen ready next: _28573_ (OA211x2 _52205_, fanout 1)

The free count's D inputs (``_08464_`` to ``_08458_``, ``AND2x2``, and ``_09436_``, ``OR4x1``)
are exactly ``free_kept - take`` in 8 bits, forced to 128 in reset, on all 2,048 values.

Each bin's allocation is a net of its own, built in one of two ways. In 9 bins it is an
``OA21x2`` of ``free_onehot[i]``, ``~free_valid & candidate_onehot[i]`` and
``miss_ready & ~hit``, with an ``OAI21x1`` of the same inputs for the inverse. In the other 15 it
is an ``AND2`` of ``miss_ready & ~hit`` and a select net ``target_onehot[i]``, with a ``NAND2``
for the inverse:

=====  ========================  ==========================  =========================
Bin    ``allocate`` (loads)      inverse (loads)             select net
=====  ========================  ==========================  =========================
0      ``_20697_`` OA21x2 (8)    ``_20662_`` OAI21x1 (23)    ``free_onehot`` ``_20660_``
1      ``_20624_`` OA21x2 (8)    ``_20615_`` OAI21x1 (17)    ``free_onehot`` ``_20613_``
2      ``_20603_`` OA21x2 (6)    ``_20569_`` OAI21x1 (25)    ``free_onehot`` ``_20567_``
3      ``_20504_`` OA21x2 (8)    ``_20469_`` OAI21x1 (23)    ``free_onehot`` ``_20467_``
4      ``_20457_`` OA21x2 (6)    ``_20424_`` OAI21x1 (19)    ``free_onehot`` ``_20422_``
5      ``_20411_`` AND2x2 (7)    ``_20376_`` NAND2x2 (23)    ``_20375_`` OAI22x1
6      ``_20365_`` AND2x2 (6)    ``_20324_`` NAND2x2 (24)    ``_20323_`` AO21x1
7      ``_20259_`` AND2x2 (5)    ``_20225_`` NAND2x1 (25)    ``_20224_`` OAI22x1
8      ``_20212_`` AND2x4 (7)    ``_20176_`` NAND2x2 (23)    ``_20175_`` AO22x1
9      ``_20165_`` AND2x2 (7)    ``_20130_`` NAND2x1 (22)    ``_20129_`` OAI21x1
10     ``_20118_`` AND2x2 (5)    ``_20078_`` NAND2x1 (15)    ``_20077_`` AO32x1
11     ``_21864_`` AND2x2 (6)    ``_20028_`` NAND2x1 (21)    ``_20027_`` OAI22x1
12     ``_19970_`` AND2x2 (5)    ``_19935_`` NAND2x1 (25)    ``_19934_`` AO21x1
13     ``_19920_`` AND2x2 (6)    ``_19885_`` NAND2x1 (23)    ``_19884_`` OAI22x1
14     ``_19873_`` AND2x2 (4)    ``_19833_`` NAND2x2 (19)    ``_19832_`` OAI22x1
15     ``_19815_`` AND2x2 (6)    ``_19779_`` NAND2x2 (24)    ``_19778_`` OAI21x1
16     ``_19763_`` AND2x2 (5)    ``_19727_`` NAND2x2 (25)    ``_19726_`` AO32x1
17     ``_19715_`` AND2x2 (5)    ``_19680_`` NAND2x1 (23)    ``_19679_`` OAI22x1
18     ``_19668_`` AND2x2 (6)    ``_19632_`` NAND2x1 (22)    ``_19631_`` AO32x1
19     ``_19616_`` OA21x2 (7)    ``_19569_`` OAI21x1 (24)    ``free_onehot`` ``_19565_``
20     ``_20745_`` AND2x4 (7)    ``_20710_`` NAND2x1 (22)    ``_20709_`` OAI21x1
21     ``_20557_`` OA21x2 (8)    ``_20517_`` OAI21x1 (22)    ``free_onehot`` ``_20515_``
22     ``_20312_`` OA21x2 (7)    ``_20271_`` OAI21x1 (24)    ``free_onehot`` ``_20269_``
23     ``_20016_`` OA21x2 (8)    ``_19982_`` OAI21x1 (24)    ``free_onehot`` ``_19980_``
=====  ========================  ==========================  =========================

Every bin also has an ``AND2`` or ``AND3`` of one load (``_08389_`` to ``_08411_``, ``_09422_``)
whose trace equals ``allocate[i]`` because its other input was constant in both runs, and bins 1,
4, 10 and 14 have ``AO21x1`` gates of one load that look alike. These were not examined. Every
gate of the table takes ``miss_ready & ~hit`` from ``_10651_``, its buffers or its clone, which is
why the change needs no gate of any bin.

The smallest change
-------------------

Because ``_10651_`` and ``net8197`` carry ``miss_ready & ~hit`` and their first product is
already ``free_valid & _09881_``, moving pin B1 of the AO22 from ``_10456_`` to ``free_valid``
makes them the patched term: the second product becomes ``free_valid & _09953_``, which is
contained in the first, since ``_09953_`` is ``~_09880_ & ~_09952_`` and ``_09881_`` is
``~_09880_``. ``accept``'s AO221 gets the same move. The free-bin register must see
``launch_valid`` where it saw ``launched_free``, in the ``AO32x1`` of the index and in the
``OA21x2`` of its next state, and the ``AND3x1`` of that next state must take the consumed miss
from ``_10651_``. ``bank_in_ready`` keeps its frozen D gate, and a new condition, the next free
count above two, is ANDed in through its pin C.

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
     - ``_30661_`` AO22x2
     - B1
     - ``_10456_``
     - ``_09862_``
     - ``miss_ready & ~hit`` ANDed with ``free_valid``, so all 24 allocations, the record enables
       and ``~accept`` follow
   * - 2
     - ``clone8201`` AO22x1
     - B1
     - ``_10456_``
     - ``_09862_``
     - the same on the clone
   * - 3
     - ``_30650_`` AO221x2
     - B2
     - ``_10456_``
     - ``_09862_``
     - ``accept``, and with it ``chunk_take``
   * - 4
     - ``_43895_`` AO32x1
     - A3
     - ``_21401_``
     - ``_14710_``
     - ``launched_free`` becomes ``launch_valid``
   * - 5
     - ``_51486_`` OA21x2
     - A1
     - ``net4391``
     - ``_14710_``
     - the free-bin register takes the bin launched for a miss
   * - 6
     - ``_51486_`` OA21x2
     - A2
     - ``_21400_``
     - ``_14710_``
     - as step 5
   * - 7
     - ``_51487_`` AND3x1
     - A
     - ``_09881_``
     - ``_10651_``
     - a miss with no free bin consumes none
   * - 8
     - ``_52205_`` OA211x2
     - C
     - ``_28572_``
     - ``eco_ready_c``
     - ``bank_in_ready`` falls at two free chunks
   * - new
     - ``eco_ready_upper`` OR4x1
     -
     - ``_08462_``, ``_08461_``, ``_08460_``, ``_08459_`` (count D2 to D5)
     - ``eco_ready_n1``
     - an upper bit of the next count is set
   * - new
     - ``eco_ready_lower`` AO211x2
     -
     - ``_08463_ & _08464_``, ``_08458_``, ``_09436_`` (D1 and D0, D6, D7)
     - ``eco_ready_n2``
     - the next count is 3, or 64 and above
   * - new
     - ``eco_ready_gate`` OA21x2
     -
     - ``eco_ready_n1``, ``eco_ready_n2``, ``_28572_`` (``~core_rst``)
     - ``eco_ready_c``
     - the next count is above two, outside the port reset
   * - gone
     - ``_43894_`` OR2x2
     -
     -
     -
     - left without a load by step 4

The new D input is the frozen one ANDed with ``next > 2``. The frozen gate also covers the case
``take`` with no free chunk counted, where the count's next value wraps to 255; that case cannot be
reached, but the equivalence check compares from any matching state, and a compare of the next
count alone fails there.

==============================  =================================  ==============================
Figure                          ECO stage (*ECO run 3*)            Change points
==============================  =================================  ==============================
pins rewired                    874                                8 on 7 frozen cells
cells added                     2,400 with repair buffers          3
cells removed                   1,974 swept                        1
registers, clock gates added    0                                  0
equivalence to the synthesis    not run on this netlist            6 of 6 items pass, unplaced
==============================  =================================  ==============================

Proof
-----

An OpenROAD script applied the change to the closure database and wrote
``build/eco_points/equiv/6_final.odb``, with the three new cells unplaced. That folder also holds
a link to the ECO revision's synthesised netlist
(``build/rsd_bank/results/asap7/rsd_bank/eco/1_2_yosys.v``), so the committed configuration reads
both through its ``eco`` variable::

    signoff run signoff/rsd_bank_eco.toml --only equiv -D eco=build/eco_points/equiv \
      --out build/signoff/eco_points_equiv -j 2 -v

::

    FAIL  equiv        6 of 7 items passed, 22 s
            pass ports: the same port bits as the synthesised netlist
            pass outputs: 585 of 585 outputs proved equal to the synthesised netlist
            pass registers: 7677 of 7677 registers' next states proved equal to the synthesised netlist
            pass clocks: 7677 of 7677 registers' clocks and edges proved equal to the synthesised netlist
            pass resets: 7677 of 7677 registers' resets and sets proved equal to the synthesised netlist
            pass macros: 556 of 556 macro inputs proved equal to the synthesised netlist
            fail pending/*: nothing fails under the pending row rsd_bank_eco:equiv: remove the row
            note: compared only with scan_en = 0

The one failing item is the pending row for the routed ECO bank, which this scratch database does
not replace, so the row stays. The same command fails on two bad inputs, with the ``eco`` folder
pointing at the unchanged closure database and at a first version of the change without steps 5
to 7::

    fail registers: 2726 of 7677 registers' next states differ from the synthesised netlist: g_write[0].u_write_queue.g_place[0].u_word.q[0], [...] and 2721 more
    fail registers: 1 of 7677 registers' next states differ from the synthesised netlist: u_bins.free_valid

The changed netlist was also simulated against the patched RTL (the ECO revision's copy in
``build/eco/tree``) with the testbench above. All 585 output bits agree in every cycle of run B
(7,960 cycles, 147 of them with ``bank_in_ready`` low) and of a run like run A with another seed
(9,560 cycles). Against the frozen RTL the same netlist first differs where ``bank_in_ready``
falls at two chunks::

    compare_ports: every known port value agrees
    compare_ports: DIFFER in 4782 cycles, first at sample 916: ['bank_in_ready']

For the ECO itself, the change must be applied to the closure database with the three cells placed
and routed, and the whole ``signoff run signoff/rsd_bank_eco.toml`` then proves it. Its equiv
check must pass as above, and its rtl, gatesim and frozen checks judge the rest.

The rtl check, which compares the same database with the patched RTL itself, passes as well
(``signoff run signoff/rsd_bank_eco.toml --only rtl -D eco=build/eco_points/equiv --out
build/signoff/eco_points_rtl -j 1 -v``), again failing only on its pending row::

    FAIL  rtl          6 of 7 items passed, 154 s
            pass outputs: 585 of 585 outputs proved equal to the RTL
            pass registers: 7689 of 7689 registers' next states proved equal to the RTL
            fail pending/*: nothing fails under the pending row rsd_bank_eco:rtl: remove the row

Not settled
-----------

- The change was not placed, routed or timed. The new compare reads the free count's next value,
  which comes after ``take`` and the count's borrow chain, and adds two gates before pin C of
  ``_52205_``. A compare built from the count's flops and ``release_valid``, with ``take`` only
  at the last gate, would arrive earlier but needs about five more cells. It was not built.
- The ECO stage was not changed, so ``make eco-rsd_bank`` still makes the large change. The pin
  list holds for the closure netlist's names only.
- ``miss_launch`` and ``free_consumed`` have no net of their own, and where ``miss_launch`` is
  merged was not traced, since the change does not touch it.
- The equivalence check compared functional mode only (``scan_en`` = 0). The change adds no flop,
  so the scan chains are those of the closure layout, but no scan shift was run.

The testbench, the matching and evaluation scripts and the OpenROAD script are in
``build/eco_points/`` and are not kept in the repository. The netlist simulations ran on one thread
each, at most two at a time.
