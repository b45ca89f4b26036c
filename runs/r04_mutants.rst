r04: mutants and coverage
=========================

The sign-off command's ``coverage`` and ``mutants`` checks ran on the RTL
and the eleven bench runs. Coverage passed (3 of 3 items). The mutant
check passed with three survivors of its default draw::

    survivor 5: rtl/cir_noise_floor.sv:106: threshold_valid stuck at 1
    survivor 14: rtl/cir_subtract.sv:187: bit 1 of a constant inverted in 'shifted < -17'sd32768'
    survivor 15: rtl/cir_reset_sync.sv:24: u_apb_reset_sync.test_mode stuck at 1

Each got a directed test. Two noise-free cases (``subtract_low``,
``subtract_high``) put subtraction results exactly on -32,767 and
32,767, so that a bound one LSB off moves the next peak and its
``DELAY``. An APB read in the first cycle after all resets end must wait
and be carried out, which fails when the APB reset synchronizer is
bypassed. A decoy write during a transfer cut by an APB reset checks that
the held request is not reloaded.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - Default, all modules
     - 27 of 30
     - 29 of 30
   * - Default, control logic
     - 20 of 20
     - 20 of 20
   * - ``--seed 2``, all modules
     - 23 of 30
     - 25 of 30 (fails the bar of 26)
   * - ``--seed 2``, control logic
     - 18 of 20
     - 18 of 20

The survivors that remain change no port under any input that the
interface allows, by the following reasoning. They stay listed here as
weaknesses of the bench's reach, and no design change was made for them.

* ``threshold_valid`` stuck at 1 (default 5, seed 2 31): the threshold is
  ready four cycles after the last noise beat, and the scan cannot start
  before the last window beat returns, at least 16 cycles later, whatever
  the noise region's length.
* ``state == IDLE`` changed beside ``acc_done`` (seed 2 9, 92, 30):
  ``acc_done`` only pulses while the search is idle, because an arm is
  refused while ``BUSY`` is set.
* Extra accumulator reads at the end of the copy (seed 2 32): they write
  residual taps beyond the window, which always read as zero.
* Edge scan ``start || stop`` stuck at 0 (seed 2 93): no start or stop
  arrives while the scan shifts.
* FIFO ``write_ready`` synchronizer without reset (seed 2 14): it flushes
  within two core cycles, and the minimum core reset is about 11.

The bench takes 33 to 35 s in the sign-off check, build included.
