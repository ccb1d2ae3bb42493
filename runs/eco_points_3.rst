ECO 1 change points on the netlist with the select copies
=========================================================

The bank's output buffer registers each entry select once for every 32 bits that it gates, and
each header select once for every 32 header bits (64 ``drive_entry`` and 8 ``drive_header``
flops, kept apart with ``keep``), so that the chain outputs see a smaller select tree. The bank's
function is that of commit ``bbc14e4``, but synthesis numbers its netlist anew and maps the bin
stage in another way. This record finds the signals that ECO 1 changes (*Exuma-RSD design plan*,
section *ECO 1, bin loop*) in the bank's synthesized netlist of the RTL with the select copies
and gives the change list in ``flow/eco/eco1_bank.tcl``. The list for commit ``bbc14e4`` is kept
in ``eco/archive/``.

The list rewires 10 pins, adds 3 cells and removes 3, and it is proved equal to the patched RTL.

How the signals were found
--------------------------

The method of *ECO 1 change points on the allocation-order netlist* was used again: the flow's
canonicalized RTL mapped to generic gates, and one bit-parallel pass of 32,768 random values of
every register, input port and macro output on both sides. Every next state, output bit and macro
and clock-gate input (9,136 points) agrees with the unpatched RTL, and 912 of them differ from the
patched RTL. The lines behind the main rows::

    miss_go = miss_ready & ~hit [1780 of 32768 high]: 16 nets, 0 inverted
        _19698_ (AO22x1_SL _40602_, 1 pins, 98 through buffers)
    u_bins.accept [4644 of 32768 high]: 2 nets, 1 inverted
        _10926_ (AO221x2_SL _30010_, 4 pins, 13 through buffers)
    u_bins.miss_waits [12953 of 32768 high]: 0 nets, 1 inverted
        ~_21754_ (AO21x1_R _43366_, 2 pins, 2 through buffers)
    u_bins.launched_free [3924 of 32768 high]: 0 nets, 0 inverted
    frozen bank_in_ready D [25113 of 32768 high]: 1 nets, 0 inverted
        _09730_ (AND4x1_SL _50886_, 1 pins, 1 through buffers)

Each input of the changed gates was then checked term by term on the same patterns (35 of 35
terms hold), and the change was proved as described below.

How the bin stage is mapped
---------------------------

- ``miss_ready & ~hit`` (``_19698_``, ``AO22x1 _40602_``) and ``accept`` (``_10926_``,
  ``AO221x2 _30010_``) share their miss terms. A1 is ``stage_ready & write_room[0] &
  staged_valid & ~hit`` (``_10219_``), A2 is ``free_valid`` ORed with the ready oldest candidate
  (``_10346_``), and B1 and B2 together give ``_10219_ & background_ok``. With A2 and B2 both on
  ``free_valid``, the gate gives ``_10219_ & free_valid``, because B1 lies inside A1. Note that
  ``free_valid & _10219_`` already implies ``~miss_waits``.
- A second copy of ``miss_ready & ~hit``, ``_10219_ & ~miss_waits`` (``AND2x2 _43367_``, 31 pins
  through buffers), loads ``allocated_last`` and part of the bins' allocation, and bin 8's
  allocate gate (``AND3x1 _43875_``) takes ``~miss_waits`` itself. Both move onto
  ``free_valid``. The gates behind these nets take ``target_onehot``, which equals
  ``free_onehot`` whenever ``free_valid`` is high, so they stay as they are.
- ``launched_free`` has no net of its own. The ``free_index`` register holds through ``_21562_``
  (``free_valid & ~_10219_ | _21561_``), where ``_21561_`` (``OA21x2 _43150_``) is
  ``(~background_go | ~free_valid & _10219_) & ~candidate_any``. It becomes
  ``~launch_valid & ~candidate_any``.
- ``free_valid``'s D input is ``~(~candidate_any & MAJ | rst)`` (``AOI21x1 _49978_``), with
  ``MAJ(~free_valid, miss_ready & ~hit, ~background_go)`` (``_27216_``). While ``launch_valid``
  is low, ``background_go`` is low and the MAJ reduces to ``~free_valid | miss_ready & ~hit``, so
  pin A1 moves from ``~candidate_any`` to ``_21561_`` and the MAJ stays.
- ``bank_in_ready``'s D input is an ``AND4x1`` (``_50886_``) of the registered ``~rst`` (pin A,
  through buffers), ``~core_rst`` (pin B) and two terms of the count compare. The new gate
  replaces pin A.

Change points
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change point
     - Netlist with the select copies
     - New input
   * - ``miss_ready & ~hit``
     - ``_40602_`` AO22x1, A2 ``_10346_``, B2 ``_10727_``
     - ``free_valid`` (``_10220_``)
   * - ``accept``
     - ``_30010_`` AO221x2, A2 ``_10346_``, B2 ``_10727_``
     - ``free_valid``
   * - second ``miss_ready & ~hit``
     - ``_43367_`` AND2x2, B ``_21754_``
     - ``free_valid``
   * - ``allocate[8]``
     - ``_43875_`` AND3x1, B ``_21754_``
     - ``free_valid``
   * - free-bin hold term
     - ``_43150_`` OA21x2, A1 ``_14962_``, A2 ``_21512_``
     - ``~launch_valid`` (``_14965_``)
   * - ``free_valid`` D
     - ``_49978_`` AOI21x1, A1 ``_21560_``
     - ``_21561_``
   * - ``bank_in_ready`` D, reset pin
     - ``_50886_`` AND4x1, A ``_07077_`` through buffers
     - ``eco_ready_c``
   * - ``~rst``, root of the reset tree
     - ``_07077_`` (355 loads)
     -
   * - free count D2 to D5
     - ``_08652_``, ``_08651_``, ``_08650_``, ``_08649_``
     - ``eco_ready_upper``
   * - free count D1, D0, D6, D7
     - ``_08653_``, ``_08654_``, ``_08648_``, ``_09731_``
     - ``eco_ready_lower``
   * - removed
     - ``_43366_`` AO21x1 (``~miss_waits``), ``_29430_`` OR2x2 (``_10346_``), ``_43101_``
       AND2x2 (``~free_valid & _10219_``)
     -
   * - new
     - ``eco_ready_upper`` OR4x1, ``eco_ready_lower`` AO211x2, ``eco_ready_gate`` OA21x2
     -

=================================  ===============================  ===============================
Figure                             List for commit ``bbc14e4``      Netlist with the select copies
=================================  ===============================  ===============================
``change_pin`` lines               6                                10
cells added                        3                                3
cells removed                      3                                3
registers, clock gates added       0                                0
=================================  ===============================  ===============================

Proof
-----

The list was applied to this netlist's ``1_synth.odb`` in OpenROAD by the procedures of
``flow/eco/points.tcl``, without its database set-up, placement and routing::

    eco: applied /work/main/flow/eco/eco1_bank.tcl: 10 pins rewired, 3 cells added, 3 removed (12 s)

The netlist written out was compared with the tree's ``rtl/rsd_bank*.sv`` and
``eco/eco1_bank_bin_loop.patch`` applied to a copy, with the set-up of *ECO 1 change points on the
allocation-order netlist*: registers paired by their synthesized names (the same merged pair of
the fullest-bin tree paired by hand), the four macros and 70 clock gates cut, and the
172 undefined constant bits of the RTL taken as 0::

    prep: 7855 of 7855 registers take the same clock on both sides; unpaired: []

Yosys ``equiv_make``, ``equiv_simple -seq 1``, ``equiv_induct -seq 1`` and
``equiv_status -assert`` (1,448 s on one thread, reading included)::

    Found 12822 $equiv cells in equiv:
      Of those cells 12822 are proven and 0 are unproven.

ABC ``iprove`` on the combinational miter, 9,136 compare bits::

    combo: gate_dff.json: 7855 registers cut, 8020 compare points
    UNSATISFIABLE  Time =    17.99 sec

The same commands fail on the unchanged netlist against the patched RTL. Yosys leaves 35 points
unproven (the enables of the 24 bin records' clock gates, 8 of the input buffer's, 2 of the write
queue's, and ``bank_in_ready``) and stops, and ABC finds a counterexample::

      Of those cells 12787 are proven and 35 are unproven.
    ERROR: Found 35 unproven $equiv cells in 'equiv_status -assert'.

    SATISFIABLE (output = 0) Time =     1.97 sec

ABC proves the unchanged netlist equal to the unpatched RTL (``UNSATISFIABLE``, 19.82 s), which
checks the set-up. Each step is needed. On the random patterns, 788 points differ without the two
steps on ``_40602_``, 111 without those on ``_30010_``, 25 without ``_43367_``, 5 without
``_43875_``, 6 without the two on ``_43150_``, 1 without ``_49978_`` (``free_valid``) and 1
without the three new cells.

Not settled
-----------

- Nothing was placed, routed or timed. ``_10220_``, an ``INVx1``, drives 8 pins where it drove 2,
  and 16 gates with its buffer's loads where it drove 11. ``_14965_`` drives 2 more pins,
  ``_21561_`` 1 more, and ``_07077_`` 1 more directly and 1 fewer through its buffer tree.
  ``_10346_``, ``_21754_`` and ``_21512_`` leave with their gates, and ``_10727_`` keeps its 2
  loads in ``background_go``.
- The names hold for the synthesized netlist. Whether each one survives floorplan, repair and
  both closure rounds is known only when the bank's closure database of this RTL exists.
  ``points.tcl`` stops at the first name or old net that it cannot find, so
  ``make eco-rsd_bank`` is the check.
- The proof is on the synthesized netlist, before scan flops, and covers both values of
  ``scan_en``. No gate-level simulation from reset was run, and the ECO testbench was not run on
  this netlist.

The comparison, proof and OpenROAD scripts are kept outside the repository. They ran on one
thread each, at most three at a time.
