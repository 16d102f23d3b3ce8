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

No bench case was added. These outcomes stated in the document are exercised by no bench run:

- a setup write or a new RUN that straddles a detector beat
- ABORT during a pending stop
- a counter clear while ECC events are still queued, and overflow of that queue
- a TABLE read during a core reset
- a change of ``scan_mode`` during a fit
- TABLE content at power-up
- clock periods other than 7.5 ns and 20 ns
