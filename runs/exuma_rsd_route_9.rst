Top level, ninth routing run
============================

The top on the views of the partitions' second closure round (run *Partition closure 5*), with
the clock hooks' late targets and LAUNCH's supply-free strip of commit ``78eb94c``
(``make final-exuma_rsd``, 8 threads). The views changed, so the top ran from synthesis. At SS the
views put the lookup's registers 337.5 ps after its clock pin.

The floorplan hook took the straps out of LAUNCH as planned::

    [INFO FLW-0951] Power grid: 5254 strap and via shapes taken out of LAUNCH within 4 um of x = 421.536 um.
    [INFO FLW-0952] Power grid: M6 kept 0.4 um off the east edge of u_bank2.
    [INFO FLW-0952] Power grid: M6 kept 0.4 um off the east edge of u_bank3.

The flow's global route, before the hook after global routing, ended with overflow after its 30
rounds and stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              705117        120428           17.08%             2 /  0 / 71
    M4              691744        127951           18.50%             2 /  0 / 70
    M5              883515        116178           13.15%             0 /  7 / 43
    Total          4533112        644759           14.22%             6 /  9 / 204
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run 8 had ended the same step with no overflow at 13.93% of the resources. All 112 congested
gcells lie in X between x = 90 and 100 um and y = 160 and 185 um, where the crossbar's output
registers meet Hm and the ``bank_in_entry`` wires of banks 0 and 1 leave them; each is one or
two tracks over (capacity 24, usage 25 or 26). In the picture the crossbar's cells in X stand in
a shorter, denser band beside Hm than in run 8. LAUNCH has none. Why the placement packed them
closer was not traced; the views' timing arcs are the only input of the placement that changed.

.. image:: exuma_rsd_route_9.png
   :width: 450

Not run
-------

The route, the whole sign-off run, ``make clock-tree``, ``make flat-timing`` and ECO 2 on this
top did not run. The frozen top of record stays run 8 (run *Whole sign-off run 13*), built on the
first closure round's views, which are no longer the partitions' final layouts.
