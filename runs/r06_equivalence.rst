=====================================================
r06: equivalence of the netlists against the RTL
=====================================================

The synthesized netlist was first checked against the RTL with registers
paired one to one by name and polarity. The check stopped after 106 s with
no answer, which fails. It named 497 differing points, all at the data
inputs of ``u_sad.sub_sad``, and registers that no name could pair.

The logic of ``u_sad.sub_sad`` in the netlist reads ``u_sad.sub_first``
through an inverter. ``sub_first`` resets to 1, and the kit has no plain
flop with a set pin (the only such cell is a scan flop, which synthesis may
not use). Synthesis therefore stores every register that resets to 1
inverted on a flop with a clear (37 bits in this netlist, such as
``best_sad`` of the coarse search), and a check by name and polarity cannot
pair them.

With registers paired by behaviour instead, the check ran 690 s and again
gave no answer, now at ``u_decision.u_split.d3_cost``, and asked for the
resets to be named. The reference holds x values there: the RTL reads past
the end of ``left_weight``, ``above_weight``, ``zero_weight`` and
``d2_new_cost`` in ``me_split_loop.v`` and of ``read_sad`` in
``me_band_queue.v``, where simulation gives x and the netlist any value.

The job now pairs registers by behaviour, starts from both resets
(``rst_n`` and ``presetn`` low), and lets an x of the RTL match either value
whenever the reference names one. Its settings are listed in
``tools/README.rst``. The following table gives the runs, all on 4 threads.

====================================== ============ ========= ============
Job                                    Netlist      Time      Result
====================================== ============ ========= ============
pairs by name and polarity             synthesized  106 s     no answer
pairs by behaviour                     synthesized  690 s     no answer
by behaviour, resets, x strict         synthesized  1,800 s   no answer
by behaviour, resets, x either value   synthesized  36 s      equivalent
by behaviour, resets, x either value   stitched     85 s      equivalent
====================================== ============ ========= ============

The stitched netlist is the scan-stitched global placement that CI builds
(12,723 scan flops on 8 chains), with ``scan_en`` held at 0 and ``scan_out``
left out of both designs. It was proved whole in 78 to 85 s, so no unit had
to be proved apart.

Two faults were planted in copies of the stitched netlist. Feeding the
result register ``res_data[5]`` from an inner gate of its logic was found
not equivalent, with the difference at ``res_data[5]``, after 161 s. An
AND2 of the SAD array turned into an OR2 ran to the end of the 1,800 s
budget with no answer, so it fails too, though with no trace.

Unchecked: glitches on clocks and resets (not looked for with two clocks),
the scan paths (covered by the shift simulation), and the value that the
netlist gives where the RTL reads past the end of an array. A proof that
holds x strictly needs those reads bounded in the RTL.
