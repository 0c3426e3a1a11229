Run r08: timing ECO trial on the routed database
================================================

A trial stage read r07's filled database, extracted it with the kit's rules, repaired on those
parasitics with both corners loaded, destroyed the wires of every net on a new, moved or resized
cell, and rerouted. It ran from a scratch folder at 8 threads, with the scan ports' budgets of
``constraints/scan_ports.sdc`` read as the flow now reads them.

::

    worst slack max -45.27        (extracted, equal to sign-off's -45.3 ps)
    worst slack min -48.50
    tns max -871.93
    final |  0 | 148 | 2 | 2 | 27 | +0.0% |   5.058 | ... | 0 | u_matcher.cost\[9\]_reg/D
    [INFO RSZ-0046] Found 555 endpoints with hold violations.
    final |  0 |  14 |  0 | +0.2% | -27.228 | -47.030 | axi_awready
    eco: 5674 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (sign-off)
     - after the trial's repair (extracted, before rerouting)
   * - worst setup at SS (ps)
     - -45.3
     - +5.1
   * - setup endpoints missing
     - 83
     - 0
   * - worst hold (ps)
     - -50.5 (scan inputs)
     - -27.2 (``axi_awready``, two corners in one session)
   * - cells changed
     -
     - 148 resized, 2 buffers and 14 hold buffers added

The repair reached the sign-off figures on the extracted wires. The remaining hold miss is the
combinational ``axi_awready`` path, which reads late in a session with both corners (the divided
clock carries the slow delays up to its divider) and which sign-off, one corner a session, did
not fail in r07.

The reroute did not finish. Twice the kernel stopped the session for memory during the first
iteration of detailed routing: once with 29 GiB resident beside the sign-off run's DRC, and once alone with
47 GiB resident, all of the machine's memory, since the session still held the timing graph and the extracted parasitics beside the
router. A second try split the stage in two sessions: the repair, with the incremental global route, wrote
its database, and a fresh session ran detailed routing on it. The repair repeated the figures
above. The routing session reached 45 GiB, and at 30% of its first iteration it counted
1,776,109 violations against none for r07's own first iteration at that point::

    Completing 20% with 0 violations.
    Completing 30% with 1776109 violations.

It was stopped there. The count points at the nets whose wires were destroyed: their new guides
from the incremental global route do not seem to reach the routing session, or the router then
treats the whole design as changed. The stage stays out of the flow, and the next try should
check the guides of a destroyed net before detailed routing, and route only those nets.
