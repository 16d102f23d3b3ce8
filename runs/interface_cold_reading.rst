Cold reading of the interface specification
===========================================

``doc/interface.rst`` was read on its own, with no RTL, bench or other document, and every place where
two requests can meet on one address or resource was listed against the outcome that the document
gives. Of 30 such places, 14 had their outcome stated, 13 in part and 3 not at all (ABORT during a
pending stop, the buffer state and STATUS[2] after ABORT, and where clearing RUN takes effect against a
detector beat). Thirteen numbers or definitions that verification needs were missing or partly given,
among them the number of fit contexts, the outcome of illegal setup values, the scan chain lengths and
the power-up content of TABLE.

The document was then amended from the RTL. Every listed meeting except five (TABLE reads against wind
reads, TABLE writes, ABORT against fitting, ABORT against a beat and ABORT against an overrun, which were
stated already) now has its outcome or is said to be free in order, and the missing numbers are given
apart from latency bounds, which the document still does not state. Three response bounds derived by
counting cycles in the RTL were left out, since no run checks them.

The bench run ``+test=meetings`` (an extra bench in ``signoff/popa_fdp.toml``) now covers these outcomes.
Each case takes its expected outcome from the section of ``doc/interface.rst`` that its comment names.

- RUN = 1 written while a ``det_last`` goes by inside the packet, and with one just after the response. A
  RUN = 0 packet with the first beat of a measurement inside it, and a setup write among beats that follow a
  RUN = 0 response. ECC_INJECT_EN set and cleared by CTRL writes while beats go by.
- ABORT while a stop is pending, with STATUS[2] after it and during the next measurement, and ABORT after
  the last beat of a pending stop.
- CNT_ECC_SINGLE cleared at six points across two measurements whose errors come from both banks.
- TABLE read and written during a core reset, and a core reset swept across a TABLE read (14 of 20 answered
  OK, the rest CORE_IN_RESET).
- ``scan_mode`` raised during the fits of one measurement and dropped while the next accumulates.
- TABLE read before any write, and again after a core reset, with a measurement that maps no wind (NaN
  TBL_SCALE) before the table is written.
- Two measurements with ``clk`` at 12.5 ns and ``cmd_clk`` at 8 ns, without resets.

The design agrees with the document in every case. Each check was made to fail once by changing its expected
value.

Two outcomes stayed uncovered by that run. The ECC event queue cannot be filled from the ports, because
injection corrupts only the lower codeword of a word and the queue never gets more than a few events deep. For
the same reason the ports cannot show that events still queued at a clear are counted after it. The queue holds
events for a few cycles only, and a clear lands anywhere between the last packet word and the response header.
The clear run checks only that the counter ends between the events from beats after the response and the events
not yet counted before the clear. The nanosecond bounds of the reset windows are stated for the nominal periods
alone, so they are not run at other periods.

Both are covered now. The run ``+test=ecc_queue`` is a third extra bench, with a probe bound into the SRAM
models. Between the two shots of a measurement the probe inverts one bit in each codeword of every word in one
accumulation buffer, or two bits in each, so the second shot brings two events a cycle and fills the queue. The
interface document now gives its reset bounds in cycles of their own clocks (Popa-FDP interface, Clocks and resets
and Core reset alone), with the condition that ``cmd_clk`` is at most ten times slower than ``clk``. It also states
how many events a burst that fills the queue leaves counted (Registers). ``+test=meetings`` now releases both
resets at ``clk`` 12.5 ns with ``cmd_clk`` 8 ns, and at ``clk`` 5 ns with ``cmd_clk`` 40 ns. From the coverage run
of sign-off:

::

    single burst: 1024 events from beats over 513 cycles (first beat held 1, last 0), 766 counted, 766 expected
    clear 206.9 to 406.9 ns after the last beat: CNT_ECC_SINGLE 230 (bounds 199 to 236)
    double burst: 1024 events from beats over 513 cycles (first beat held 1, last 0), 766 counted, 766 expected
    release window at clk 12.5 ns, cmd_clk 8.0 ns             : 4 carried out, 8 CORE_IN_RESET
    release window at clk 5.0 ns, cmd_clk 40.0 ns             : 4 carried out, 8 CORE_IN_RESET
    release window at clk 5.0 ns, cmd_clk 40.0 ns in test mode: 2 carried out, 4 CORE_IN_RESET

The design agrees with the amended document in every case, and the check of each case was made to fail once by
changing its expected value. The document needed two amendments before the queue could be checked exactly. It did
not say that an ECC counter gains one a cycle from the cycle after the first event, which gives the count of a
burst that fills the queue (255 more than the cycles from the first event to the last). Nor did it say that the
beat taken before a single cycle of ``det_ready`` low reaches its word one cycle late, which the run needs to take
the cycles of the reads from the beats. The count after a clear is held to bounds that allow up to 8 cycles from a
beat to the read of its word, because no port shows that delay. Not run: a ``cmd_clk`` more than ten times slower
than ``clk``, with which the core's ready level waits for the request to fall.
