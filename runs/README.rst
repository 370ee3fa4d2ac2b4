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

=====================  ===============  ========================  =====  ===============  =============  ==============  =====
run                    stage            setup                     TNS    hold             overflow       DRC             area
=====================  ===============  ========================  =====  ===============  =============  ==============  =====
``flow-place-1``       placement        +0.82 at 12.0 (flow)      0      not checked      0, 96%         not run         52.1%
``flow-route-1``       routed, GDS      +0.64 at 12.0 (flow),     0      +0.093 (ff,      28, 99%        router 0,       53%
                                        +1.221 at 12.5                   sign-off)                       deck not run
                                        (sign-off)
``flow-route-2``       sign-off         see the record            0      see the record   25, 97%        router 0,       52.6%
                                                                                                         see the record
=====================  ===============  ========================  =====  ===============  =============  ==============  =====

The equivalence jobs of the placed netlist are in ``flow-equivalence-1``.

Pictures: ``placed.jpg`` (``make picture``) and ``routed.png`` (``make routed-picture``).
