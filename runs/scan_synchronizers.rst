Synchronizers on the scan chains
================================

Chains are stitched by location, and a synchronizer's stages must stay in
order on one chain, so that every stage but the last still drives only the
next one and no chain ends on a first stage. The stitching first took every
group of ``stage[i]`` registers, the synchronizer wrapper's own names, as a
synchronizer.

On the partition's netlist that gave 11 groups. The eleventh was the cancel
datapath's valid pipeline (``u_cancel.stage[1]`` to ``stage[11]``), whose
stages also drive the pipeline control, so the floorplan check failed on it:

::

    fails ('u_cancel', '$_SDFF_PP0_') u_cancel.stage[1]$_SDFF_PP0_

A group now counts as a synchronizer only if its first stage takes its data,
through the reset gate at most, from a register of another clock. Both the
stitching and the check use that rule.

===========================  ===========  ===========
figure                       name only    name and
                                          clock
===========================  ===========  ===========
synchronizers found          11           10
synchronizer stages check    failed       passed
===========================  ===========  ===========

The ten are the tone FIFO's write and commit pointers (four bits each) and
the two single-bit enable crossings. The reset synchronizers have an
asynchronous clear, keep their plain flops and are on no chain.
