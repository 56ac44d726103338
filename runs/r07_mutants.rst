Run r07: first mutant draws
===========================

Once the word-level copy of the RTL passed the bench (run r06), the mutant
check drew its mutants. At ``LANES`` = 8 (commit ``ffb5c1e``) and again at
``LANES`` = 6 (commit ``c214ae6``) the benches caught 25 of the 30 mutants
over all modules, one short of the 26 needed, and passed the 20 in control
logic. Each run took about six minutes on 5 to 6 cores::

    FAIL  mutants      1 of 2 items passed, 358 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table:: Survivors at ``c214ae6``
   :header-rows: 1

   * - Mutant
     - Place
     - Why no run saw it
   * - 21
     - lane residual error, positive saturation
     - no case drives a lane's residual error above the 12-bit range
   * - 25
     - equalizer, survivor set-up in the tap turn
     - under investigation
   * - 26
     - equalizer, soft-value clear at the traceback's tail
     - under investigation
   * - 27
     - branch lane, negative saturation of sq10
     - no case drives a branch error below the 10-bit range
   * - 28
     - lane, lost reset of ``derotating``
     - the flag is set again by every derotation before it is used
   * - 108, 111
     - configuration load, winner word load (control draw, passed)
     - timing-only differences at the ports

The survivors are answered with better tests, never by changing the design.
The result of that work is added to this record.
