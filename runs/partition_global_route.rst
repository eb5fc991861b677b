Partition global route check
============================

To check the floorplan's channels and SRAM keep-outs before the routing
stage, we ran the partition on to global routing (run p8) with the tree from
run p6 and the routing adjustments of ``flow/scripts/global_route.tcl``
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). Global routing itself took 12 s
and left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           79643         45036           56.55%             0 /  0 /  0
    Metal3          151542         78496           51.80%             0 /  0 /  0
    Metal4          191753         43666           22.77%             0 /  0 /  0
    Metal5          255048         26875           10.54%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1914177 um

The flow's timing repair after global routing then crashed in the detailed
router's pin access::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     5# drt::FlexPA::genPatternsGC(...)

Its worst endpoints were the chain and position outputs (``pos_sym``,
``pos_tone``, ``dn_valid_out``, WNS -1.04 ns before repair). The tree was
built without the constraints being read again, so those outputs still
counted from the ideal clock. Both belong to the clock tree and routing
stage and are not fixed here.
