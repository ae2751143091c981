r05: testbench and mutants on the RTL
=====================================

The self-checking bench runs twelve times in the sign-off bench check
(Verilator), reading cases that the reference model writes.

First run, after the bench and the RTL met::

    fail run/test=workload_w: APB read THRESHOLD after reset at 0x008: 00400000,
    expected 00040000

The THRESHOLD reset value now scales with ``CORR_BITS`` and the bench took
the value from the specification. A second run::

    17 of 18 items passed
    fail run/test=rate_switch: equalizer at 38353.300 ns: est_rvalid without an
    accepted est_ren

Before it the bench had shown a real fault: the estimate port dropped a read
made in the first cycle of a rate switch, while ``est_ready`` still showed 1
at the pins. The port now takes every ``est_ren`` that it shows ready for.
The remaining failure was the bench's equalizer moving to the new clock
before the old clock's last edge had ended its last ``est_rvalid``; it now
waits to see ``est_rvalid`` low. Then::

    PASS  bench        18 of 18 items passed
    figures: bench_samples_per_cycle=8 bench_report_latency_cycles=21
             bench_estimate_latency_cycles=2654

Mutants, first draw::

    PASS  coverage     3 of 3 items passed
    FAIL  mutants      22 of 30 caught, control 18 of 20

The survivors were low bits that matter only near a comparison (lane 7's
Cb in the qualification, the threshold compare, the lag and metric low
bits, a CORDIC stage), and a ``test_mode`` input of the APB clock mux. Two
new cases (``margins`` with Ca = Cb decoys and words at the threshold and at
metric = 2 Mb, ``threshold`` with weak words at many phases), an APB run with
``scan_clk`` at 7.3 ns, and a bound on the wait states after a reset then
gave::

    PASS  coverage     lines 98.7 %, branches 98.5 %
    PASS  mutants      28 of 30 caught, control 19 of 20

Three survivors are left, none visible at the ports as far as we can tell:

* ``acq_perbin.sv:38``: bit 8 inverted in ``value > 32767`` cannot change the
  comparison; a SAT proof of the comparison says so.
* ``acq_reset_sync.sv:11`` in lane 2 on the inverted clock: the lane leaves
  reset half a cycle earlier, inside the four cycles in which the top holds
  the lanes clear.
* ``acq_fft.sv:297`` (control draw): ``lead_valid`` stuck at 1 only reads the
  reference and twiddle memories while idle.
