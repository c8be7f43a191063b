Idle power
==========

The idle-power check (``make idle-power``) runs the testbench's workload on
the final netlist in the simulator, dumps the block's nets over the idle and
load windows that the run prints, and reads each window into the router's
power analysis at the slow corner with the final parasitics. Standard-cell
power counts everything but the macros, clock tree included. The scrub runs
at its reset interval.

The first measurement, on the routed layout of the codec-stage run, failed:

::

    idle: standard cells 9.725 mW, load: standard cells 42.438 mW
    FAIL idle power: 22.9% of full load (limit 15%)

Most of the idle power was in the request and PHY return pin registers, which
sit on the never-gated branch, and in the buffer trees behind them. The
testbench drives new random values on ``req_addr``, ``req_data`` and
``phy_rd_data`` in every idle cycle, and these registers loaded them all:
1.76 mW in the buffers behind the PHY data, 0.71 mW behind the request data,
and about 0.5 mW in each register bank.

The valid inputs are now the load enables of those registers (one gate beside
the pin, like the ready inputs of the scheduler port). On the next layout:

::

    idle: standard cells 4.485 mW (sequential 1.614, combinational 1.526, clock 1.345, leakage 1.037)
    load: standard cells 41.161 mW (sequential 19.890, combinational 10.944, clock 10.328, leakage 0.846)
    PASS idle power: 10.9% of full load (limit 15%)

The simulation has no delays, so glitch power is not counted, and leakage is
at the slow corner only. The macros' own power (2.6 mW idle, 57.2 mW load) is
an estimate from their Liberty views and is outside the figure.
