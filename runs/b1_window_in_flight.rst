B1: in-flight limit against buffered copies
===========================================

The first version of the reorder window passed the sustained workload (6.21 copies per cycle
at queue depth 4) and the whole-partition run, but the ``backpressure`` and ``core_reset``
runs failed on the testbench's in-flight check::

    ERROR 6474.550 ns (core cycle 6475): descriptor taken while 32 earlier packets still miss copies (limit 32 in flight)

A head passed its sequence when the copy was read from its slot into the stream's output
queue, so the retire pointer, and with it the dispatcher's credit, moved while up to four
copies per stream still waited behind a not-ready stream. The specification counts a packet
in flight until its copies are taken at the ports.

Each port now counts its copies between the slot read and the port (at most four), a head
skips an empty slot only when that count is zero, and the retire pointer compares the head
less that count. All eight runs then passed, with the workload at 6.19 copies per cycle
(depth 4) and 6.67 (depth 6).
