Run rtl-08: crossing payloads under short resets
================================================

The configuration and status payloads cross between ``pclk`` and ``clk`` under a four-phase handshake. Two assertions in ``imd_engine`` (``cfg_payload_receiver_idle`` and ``sts_payload_receiver_idle``) now check that a sender loads its payload only while the receiver's request synchronizer and acknowledge flop are all low. A scratch bench, not committed, drove 1,000 reset pulses of 1 to 45 ns at random moments per run, with the streams idle and the configuration refreshing, and counted the assertion failures.

The first change held only the first request after a sender's own reset until its acknowledge had been low for eight cycles. It still failed under core resets:

.. code-block:: text

    side core seed 1: 1000 pulses
    %Error: imd_engine.sv:121: Assertion failed in crossing_tb.dut.cfg_payload_receiver_idle: 'assert' failed.

A core reset can clear the core's acknowledge just after the APB side has seen it high. The APB side then drops its request, sees the acknowledge low, and reloads the payload, while the core's synchronizer, out of reset, still holds the old request and copies the payload as it changes. The wait now comes before every request: the count restarts while the sender's own request or the synchronized acknowledge is high, and a request is raised only once the acknowledge has been low for eight cycles in a row. A configuration round trip grows by eight ``pclk`` cycles and a status round trip by eight ``clk`` cycles.

=========================================  ==============  ==============  ================
Variant (1,000 pulses a run, by seed)      ``rst_n``: cfg  ``rst_n``: sts  ``presetn``: all
=========================================  ==============  ==============  ================
Core sender with a fixed one-cycle wait    4, 11           474, 450        not run
Wait before the first request only         4, 11, 20       0, 0, 0         0, 0, 0
Wait before every request                  0, 0, 0, 0      0, 0, 0, 0      0, 0
=========================================  ==============  ==============  ================

The ``presetn`` pulses never broke the old design: the APB reset synchronizer and the acknowledge synchronizer together outlast the core's side of the handshake at these clock rates. The testbench run ``cdc_reset`` repeats such pulses around ``CTRL`` writes and status transfers on the committed RTL. The scratch bench also leaves out stream traffic, and it cannot show metastability, which RTL simulation does not model.
