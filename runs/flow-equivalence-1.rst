Equivalence of the placed netlist with the RTL
==============================================

The placed netlist (scan twins stitched into 16 chains, repair buffers and resized cells in) is
proved equal to the RTL with ``scan_en`` held at 0, the scan outputs taken off both sides, both clocks
listed and the glitch rule off. The job took four tries.

=====================================================  ==============  ========================
job                                                    result          time
=====================================================  ==============  ========================
registers free, no reset, x of the RTL exact           inconclusive    3 min
same, from reset                                       budget spent    41 min
registers paired                                       unmatched       2 min
registers free, from reset, x of the RTL free, the     equivalent      35 s
reference naming arrays as synthesis does
=====================================================  ==============  ========================

Two things stopped the first jobs. The reference was written with the array naming of another
front end, so the words of arrays written at run-time indexes (``u_fft.count``, ``u_chest.read_used``,
``u_ingest.ctx_table`` and others, 129 bits) found no partner in the netlist and the checker searched
for a relation instead. And the reference holds x where an index can pass the end of an array
(``rtl/mde_chest.sv`` line 181), which the netlist resolves to some value, so an exact x could never
match.

The checker's closing lines of the second and the last job are kept with the tool notes. The proof holds from a reset of both domains. The same job on the placed netlist with one nand2 of
the register block changed to a nor2 ends NOT-EQUIVALENT (exit 1) in 4.4 minutes
(``make test-equivalence``).

The placed netlist was also proved against the synthesized one, register by register, in 5 s; that
job is not part of the flow.
