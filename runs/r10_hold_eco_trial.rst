Run r10 trial: hold buffers after routing
=========================================

r09's sign-off missed hold on two input ports: ``scan_in[9]`` into the first SI of its chain
(-4.9 ps in func at SS and TT, -21.6 ps in shift at SS) and ``readout_ready`` into
``u_readout.readout_last_q`` (-12.1 ps in func at FF over 143 endpoints, -23.4 ps in shift at FF).
The timing ECO swaps threshold voltages only. This trial added hold buffers on r09's routed ECO
database (commit 3d201ec) and routed them in the same session.

Each mode and corner was timed in a session of its own on the extracted wires, and
``repair_timing -hold`` in each listed its buffers for the next. The margins were 5 ps in func and
12 ps in shift, because the flow's session picks a budget reference register that arrives 6.7 ps
later at FF than the one sign-off picks. Func at SS came last and checked setup with every buffer
in place.

.. list-table:: Slack before routing the buffers, ps (placement estimate on the new nets)
   :header-rows: 1

   * - Session
     - hold before
     - hold after
     - setup after
   * - func SS
     - -4.9
     - +26.1
     - +10.1
   * - func FF
     - -12.1
     - +5.0
     - +215.5
   * - shift SS
     - -21.6
     - +29.7
     - +297.7
   * - shift FF
     - -16.7
     - +7.3
     - +398.6

With the shift margin the buffers first took func setup at SS to -9.4 ps, and two of them were
taken out again, which left 594 BUFx2 buffers.

The insertion, the locked legalisation, the wire removal and the incremental global route ran
clean. The detailed route did not finish. It reroutes iteration 0 over the whole die, at the memory
of a full route:

.. list-table:: Detailed route of the buffers, 4 threads
   :header-rows: 1

   * - Test
     - buffers
     - result
     - elapsed
     - peak
   * - 1
     - 241
     - DRT-1231 on ``g_arm[0].u_builder.pick_q[80]_reg/SE`` at 90% of iteration 0, 393 violations
     - 2,911 s
     - 40.6 GB
   * - 2
     - 402, with that net's wire removed too
     - 499 violations after iteration 0 (36.6 min), 460 after 14.5 min of iteration 1; stopped
     - 3,972 s
     - 40.9 GB

The flow therefore does not add hold buffers after routing. Run r10 repairs hold in shift before
routing instead (stage 4_3, both corners, 15 ps margin), where the port paths of shift are timed
for the first time, and keeps the threshold-voltage ECO after routing. Not checked: DRC and timing
of the routed buffers, since no route finished.
