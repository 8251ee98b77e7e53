Flow checks on bad inputs
=========================

The flow stops on four faults through global placement: an object query in
the constraints that matches nothing, an unconstrained endpoint, an illegal
or overlapping macro and an unconnected supply. Each was run once on the
placed partition's floorplan with a fault put in.

The first run of the constraint check passed a constraints file in which one
port list named a port that does not exist beside four that do. The query
returned the four, so the list was not empty, and the reader only warned.
The check now runs each pattern of a query on its own and stops on the first
that matches nothing.

=======================================  ===============  ================
fault put in                             first run        after the fix
=======================================  ===============  ================
``stat_missing`` added to a port list    passed           stopped
output delays of ``stat_*`` removed      stopped          stopped
bank 1 moved onto bank 0                 stopped          stopped
VDD of one cell disconnected             stopped          stopped
=======================================  ===============  ================

::

    constraint query matches nothing: get_ports  stat_missing
    Warning: There are 5 unconstrained endpoints.
    illegal macro placement: g_bank\[0\].u_sram.u_macro overlaps g_bank\[1\].u_sram.u_macro
    1 supply pins unconnected, such as _18427_/VDD

The floorplan and scan check was run on tests/cases/bad_floorplan, a small
partition with a wrong outline, utilization, bank orientation, keep-out, pin
side, pin layer and routing layer, a chain that changes clock, a chain that
never reaches its output, a register on no chain, a synchronizer whose first
stage feeds two registers and an inverted scan enable. It reported 14
failures and exit status 1.
``make check-floorplan-bad`` repeats that run and fails unless every fault is
found.
