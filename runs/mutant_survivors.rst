Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. At commit
c91c17d the bench caught 23 of 30 and 18 of 20. Two new checks caught two more:

- The ring run holds ``l2_wr_ready`` low while every tile fills its four lanes with lines of its
  own file, then takes one line every four cycles. The bench fails if a tile gets a second line
  within six in a row, which the merger's round robin forbids while other tiles wait. Mutant 17
  (``grant_valid`` inverted as the condition of ``last_grant``) grants the lowest waiting tile
  after every held cycle and fails at once.
- The limits run's 1,024-entry file codes its selector deltas with codes of every length from 1
  to 16 bits, so 16-bit codes are decoded. Mutant 25 (a term of ``first_below`` stuck at 0) makes a
  16-bit code consume no bits and writes wrong line data.

That gives 25 of 30 on the RTL of c91c17d, and again after the spine changes (commit 66f9558),
where the repacker's survivor is number 25. The same five drawn survivors remain, and by our
analysis none of them can change a port (numbers of the c91c17d draw):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port sees it
   * - 3
     - ``u_predictor.group_symbol`` bit 4 inverted after an error
     - Bits 5:4 are read only for an even block without ``pred_new`` or ``pred_repeat``, and the
       decoder gives every such block one of the two. A temporary monitor, not kept in the bench,
       saw no exception over all twelve runs.
   * - 13
     - ``ring_size[1]`` stuck at 0 in the compare for a history ring of one entry
     - The compare differs only for ``ring_size`` 3, and the builder decodes only 0, 1 and 2.
   * - 18
     - ``state[2]`` inverted in the condition of ``steering_full``
     - In IDLE both branches hold the register. In SELECTOR_OPEN the step is always TABLE_PAD,
       which does not write ``steering_full``.
   * - 19
     - a bit of the ring reset value of ``write_data_q`` inverted
     - Every write loads address and data together, so the reset value never reaches the core.
   * - 26
     - ``alpha_high`` bit 2 stuck at 1 in the BC4 equal-extremes compare
     - ``alpha_high`` is above ``alpha_low`` for every green value and intensity (all 256 checked),
       and the mutant only raises it.

The two control survivors (92, 93) write registers that are always reloaded before they are
read. The sign-off command notes that it did not try the survivors for differences that no output
uses, because the design is too large, so these five stay counted and the check stays open.
