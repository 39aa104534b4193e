Start-state check of the reset
==============================

The reset X check runs the top's RTL in the four-state simulator, which
takes an unknown ``if`` or ``case`` condition as false. A register left
without its reset can then pass, and a copy of the RTL without the reset of
scatter's place valid bits or of its state did pass. We added a second check
of the same bench and traffic in two states (``make xcheck-init``): every
register, memory word and assigned X that the RTL leaves unset starts from
all zeros, all ones or one of three pinned seeds, and each run writes the
judged outputs cycle by cycle, with the result, flit and force data in the
cycles where their valid is high. The five traces must be alike from the
release of each reset, and each run must pass the bench's own checks.

The two-state build goes through the simulator's own front end, as the
two-node testbench does (``tools/README.rst``). With the open Verilator
installed here, ``--x-initial unique`` gave every word of a memory the same
drawn value. Run with it (``SIM_VERILATE=verilator``), the check gave the
same verdicts on every input below.

The real RTL was run at commit eb0973f in the working folder, the copies by
the check of commit 58c1cdd (the same runs and comparison, with its last
line printed before the runs' verdicts were counted):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make xcheck``
     - ``make xcheck-init``
   * - revision A
     - PASS
     - PASS, 5 start states alike over 8,061 core and 765 ring cycles
   * - revision B (``make revb-xcheck``, ``make revb-xcheck-init``)
     - PASS
     - PASS
   * - copy without the reset of scatter's place valid bits
     - PASS
     - FAIL: ``XINIT DIFF ones: int_out_valid at core cycle 4329 (4313 after
       the reset), 1 against 0``, and all three seeds differ
   * - copy without scatter's ``state <= IDLE``
     - PASS
     - FAIL: first difference at core cycle 36 (seed 3, ``rtr_out_valid``)
   * - copy without the reset of the result merge's turn pointer
     - FAIL (a beat not taken within 5,000 cycles)
     - PASS

The check also failed with ``+skip_reset``, with a build tool that is not
installed, and with a run cut by its time limit. It adds a few seconds to
CI, after ``make xcheck``.

What it does not cover: a start value that reaches no output within this
traffic (the turn pointer above), a missing reset whose reset value equals
every start state tried, a reset in mid-traffic or longer than the minimum,
and other phases between the ring and core clocks. ``--x-assign unique``
also draws an SRAM model's read data after a cycle without a read, so a
design that used such data would fail here with no reset missing. The
traced runs take their force beats from the bench's own generator, so they
differ from the four-state run's, whose beats are unchanged.
