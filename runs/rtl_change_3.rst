RTL change 3: copies of the launch FIFO's select
================================================

This change is made after the RTL freeze, for reasons read from whole sign-off run 8 of the top
(*Whole sign-off run 8*) and its routed layout (*Top level, sixth routing run*). The same trial of
the top also carries two flow changes for the same part of the layout: the launch FIFO's clock
trees are built along LAUNCH by the top's clock hook, and the flow's repair works to tighter
electrical limits than sign-off's.

Reason
------

Sign-off's worst setup path at SS in the func mode starts at the launch FIFO's select register
``sel`` and ends at ``launched_last``, and the port's outputs miss their budget from the same
register::

    Startpoint: u_launch_fifo.sel$_SDFF_PP0_
    Endpoint: u_launch_fifo.launched_last$_DFF_P_
     125   69.2775    0.0399    0.0451    0.9163 v place28378/Y (BUFx10_ASAP7_75t_SL)
       9    4.9067    0.0285    0.1486    1.0649 v place28377/Y (BUFx4f_ASAP7_75t_SL)
                                       -0.1724   slack (VIOLATED)

    Startpoint: u_launch_fifo.sel$_SDFF_PP0_
    Endpoint: launch_header[16] (output port clocked by core_clk)
      74   56.2142    0.0175    0.0387    0.8302 v load_slew33671/Y (BUFx16f_ASAP7_75t_SL)
       3    9.6637    0.0409    0.1766    1.0068 v place28384/Y (BUFx24_ASAP7_75t_SL)
                                       -0.1041   slack (VIOLATED)

``sel`` drives the 577 multiplexers of the port, spread over the whole height of LAUNCH, through
six levels of buffers, which took 390 ps of the 527 ps left to the port. ``launched_last`` is
decoded from the port's header, behind the same multiplexers. The delay grows with the port's
width, so the repair could not close it.

The same run reads 251.15 ps of clock slew at TT on 192 of the FIFO's clock pins, against the
specification's 60 ps. The builder's leaf clusters below the FIFO's four clock gates held 30
registers each, as asked, but spanned up to 256.5 um of LAUNCH (``clknet_leaf_9`` of
``beat_a_clk``, 30 registers from y = 34 to 291 um). And 539 pins are over sign-off's 320 ps of
slew at SS, most of them on the FIFO's load selects (``from_store`` and ``read_pointer`` into 576
multiplexers each), which the flow's repair had buffered to about 100 loads a buffer on placement
estimates and which read up to 430 ps routed.

Changes
-------

- RTL (``rtl/rsd_launch_fifo.sv``): the port's multiplexers take their select from 18 copies of
  ``sel`` (``sel_group``), one for each group of 32 header and data bits. In the first trial a
  group was 32 consecutive bits. The review found that the top deals the bits to LAUNCH's two
  halves in turn, so each such group spread over both halves (review DR-43), and in the second
  trial copy g serves the bits of one parity within 64, 64 (g / 2) + 2n + (g mod 2). Each copy clears with
  ``sel`` and inverts from its own value on a transfer, so it stays equal to ``sel`` and synthesis
  keeps the copies apart (18 in the trial's netlist). A simulation check fails if a copy differs
  from ``sel``. The counters' decode reads the headers of both beat registers and selects last.
  The port's behaviour is unchanged. ECO 2's patch, which adds a term to that decode, was taken
  to the new lines and still applies in order with the other three.
- Clock (``flow/exuma_rsd/clock_procs.tcl``, ``cts_post.tcl``): after the builder, each FIFO clock
  gate's tree is taken out and built again along LAUNCH. The registers are cut into places of at
  most 25 um, each place gets a buffer at its centre, the place buffers are joined by halves up to
  a strong buffer beside the gate, with a repeater half way to a half more than 40 um away, and
  the gate moves to the centre of the two halves.
- Flow constraints (``flow/constraints/exuma_rsd_flow.sdc``): the repair works to 250 ps of slew
  and a fan-out of 32. Sign-off's constraints keep the specification's 320 ps.

Trial at global route
---------------------

The top ran twice from synthesis to global route in ``build/exuma_rsd_dev10`` at 4 threads (the
flow uses 8), on the same partition views as the routed top of *Top level, sixth routing run*,
first with groups of consecutive bits and then with the groups of the review. The synthesized
netlists kept the 18 copies. The clock hook of the first trial reported::

    cts_post: u_launch_fifo.u_beat_a_gate.u_icg drives 14 places along LAUNCH
    cts_post: u_launch_fifo.u_beat_b_gate.u_icg drives 12 places along LAUNCH
    cts_post: launch FIFO registers at 571.6 ps, 4.9 ps short

Both global routes ended with no overflow, and the flow's repair after them ended with no setup
violation (from -11.1 ps at ``scan_out[22]`` in the first). Each global route below was then read
in a session of its own with the global route's parasitics, the flow's SDC of the stage, and the
kit's Liberty of one corner.

.. list-table:: Top at global route, before and after the change
   :header-rows: 1

   * - Figure
     - Route 6 (before)
     - Trial 1
     - Trial 2
   * - overflow (gcells)
     - 0
     - 0
     - 0
   * - worst setup slack, SS (ps)
     - -43.76 (``scan_out[22]``)
     - +3.05
     - +1.05
   * - worst launch output, SS (ps)
     - +0.18 (``launch_data[446]``)
     - +28.38 (``launch_header[48]``)
     - +122.46 (``launch_data[172]``)
   * - ``launched_last``, SS (ps)
     - not read
     - +430.92
     - +391.07
   * - worst FIFO clock slew, TT (ps)
     - 220.7
     - 56.5
     - 75.2
   * - worst hold slack, SS (ps)
     - +24.05
     - +24.88
     - +48.35

In the second trial each copy's multiplexers lie together (those of copy 0 from y = 321.5 to
333.4 um), and the copy drives them through the repair's buffers from where the placer left it,
beside its input ``transfer`` (y = 131.5 um for copy 0). The worst FIFO clock pin of the second
trial, ``launched_reason[1]``, is not under a FIFO clock gate but on a leaf of the top's own tree
that the builder spread over 65.6 um. The top's clock hook now also splits every leaf of its own
registers that spans more than 40 um into places with a buffer each; on the second trial's tree
that step added 5 buffers, and it has not been through a global route.

Route 6 lost about 104 ps on the launch outputs between its global route and sign-off. Whether
the copies keep their margin through detailed routing is not known until the trial's layout is
routed.

Not run and not checked
-----------------------

- The trial was not routed in detail and has no sign-off run. Its figures rest on the global
  route's estimate and on the partitions' views of their earlier layouts.
- The FIFO clock slew above is the estimate's at TT, where sign-off reads it. At SS the worst
  pin of those read was 65.8 ps, at ``sel_group[13]`` on the top's ungated tree, over the 60 ps
  that the tree must meet at every corner.
- The port buffers that sign-off asks for on the fill port are not part of this change.
