Runs
====

Each run that decided something has a record of its own. Setup and hold are the worst slack of the
functional mode in ns, at ss_100C_1v60 for setup and at the worse of ss_100C_1v60 and ff_n40C_1v95
for hold; "flow" figures come from the flow's own parasitics, "sign-off" figures from the whole
sign-off run. Overflow counts the gcell edges over the capacity that the layer adjustments leave,
with the tightest area as a share of what detailed routing can fill. DRC counts the router's
markers and, where the sign-off run got that far, the kit's deck. Area is the standard-cell area
with taps over the core, macros included. Every figure that involves an SRAM rests on its typical
view and is an estimate.

====================  ==================  ======================  ====  ==============  ========  ================  =====
run                   stage               setup (ns)              TNS   hold (ns)       overflow  DRC               area
====================  ==================  ======================  ====  ==============  ========  ================  =====
``flow-place-1``      placement           +0.82 at 12.0, flow     0     not checked     0, 96%    not run           52.1%
``flow-route-1``      sign-off, stopped   +1.221 at 12.5,         0     +0.093          28, 99%   router 0, deck    53%
                                          +0.64 at 12.0, flow                                     not run
``flow-route-2``      sign-off            +1.294 at 12.5,         0     +0.092          25, 97%   router 0,         52.5%
                                          +0.790 at 12.0                                          deck 3 (npc.2)
``flow-route-3``      sign-off, stopped   not judged              --    not judged      --        npc check 8       --
``flow-route-4``      sign-off            +0.864 at 12.5,         0     +0.083          31, 98%   router 0,         52.3%
                                          +0.360 at 12.0                                          deck: see record
``flow-route-5``      sign-off, PASS      +1.203 at 12.5,         0     +0.083          48        router 0,         52.6%
                      (RTL freeze)        +0.703 at 12.0                                          deck 0
``eco-round-1``       ECO sign-off at     +0.600 at 12.0          0     +0.124          --        router 0,         52.6%
                      12.0 ns, PASS                                                               deck 0
``flow-route-6``      sign-off, PASS      +0.955 at 12.5          0     +0.100          55        router 0,         52.4%
                      (reset trees)                                                               deck 0
``eco-round-2``       ECO sign-off at     +0.455 at 12.0          0     +0.100          --        router 0,         52.4%
                      12.0 ns, PASS                                                               deck 0
``release-1.0``       release sign-off    +0.955 at 12.5,         0     +0.100          55        router 0,         52.4%
                      of both, PASS       +0.455 at 12.0                                          deck 0
``eco-functional-1``  revision 1.1 on     +0.455 at 12.0          0     +0.100          --        router 0,         52.4%
                      12.0 ns, PASS                                                               deck 0
``release-1.1``       release sign-off    +0.955 at 12.5,         0     +0.100          55        router 0,         52.4%
                      of all three, PASS  +0.455 at 12.0 (both)                                   deck 0
``power-1``           routed, power in    sign-off ``slack``:     0     +0.093 (ff)     --        router 0          52.4%
                      the window          +1.273 at 12.5
``release-2.0``       record and release  +1.273 at 12.5,         0     +0.093          --        router 0,         52.4%
                      sign-off, base       +0.773 at 12.0                                          deck 0
                      PASS, 12.0 ns open
``speed-1``           routed, each        none failing at 10.0,   0     +0.088 (ff)     --        router 0          53.3%
                      change and merged   flow; sign-off +0.596
                                          at 10.0
``release-3.0``       record and release  +3.096 at 12.5,         0     +0.088          --        router 0,         53.3%
                      run of all three,   +2.596 at 12.0,                                         deck 0
                      OPEN on mutants     +0.596 at 10.0
====================  ==================  ======================  ====  ==============  ========  ================  =====

The equivalence jobs of the placed netlist are in ``flow-equivalence-1``. ``eco-round-1`` and
``eco-round-2`` also give the instances that each round touched, ``eco-round-2`` endpoint by
endpoint, with the measured agreement of the round's timing and sign-off's. ``flow-route-6`` gives
the reset trees before and after, and is the closing run of both revisions in one ``make
signoff``. ``release-1.0`` is the release run, with the times of its parts and the netlists that
each check ran on. ``eco-functional-1`` is revision 1.1, the register change made on the routed
12.0 ns database, with its cells, nets, layers and timing before and after. ``release-1.1`` is the
release run of all three revisions, and traces the base revision's worst setup path. ``power-1``
is release 2.0's power recovery: the window, release 1.1 in it, the breakdown, each change with its
saving and the routed runs that judged them. ``release-2.0`` gives the recorded and the release run
of release 2.0, and the item that stays open. ``speed-1`` is the 10.0 ns grade: release 2.0's
layout timed at 10.0 ns by class before any change, the ingress structure with its budget, and each
change routed alone and merged. ``release-3.0`` is the recorded and the release run of the three
configurations of release 3.0, with the times of the release run's parts, the views' corner check
and the spare cells' power.

Pictures: ``placed.jpg`` (``make picture``, release 1.x) and ``routed.png`` (``make routed-picture``,
release 3.0, with each spare cluster boxed in red and the revision tie cells in blue).
