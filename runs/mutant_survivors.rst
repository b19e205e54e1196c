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
  to 16 bits, so 16-bit codes are decoded. Mutant 25 of that draw (a term of ``first_below`` stuck
  at 0) makes a 16-bit code consume no bits and writes wrong line data.

That gives 25 of 30 and 18 of 20 in the last sign-off run of the top, whose draw the numbers below
follow. Five survivors of the draw over all modules and two of the control draw remain.

Why no test catches them
------------------------

We considered error injection, ring read-back, reload sequences and outputs that hold while not
valid for each survivor, and none of them reaches a port. Each change is masked inside its module,
or by a rule of the module that drives or reads it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port sees it
   * - 3
     - ``u_predictor.group_symbol`` bit 4 inverted on every take without an error
     - Bits 5:4 of ``group_symbol`` are read only for a block at an even row and column without
       ``pred_new`` or ``pred_repeat``. The decoder plans such a block as the start of a group,
       with ``plan_pred`` or ``plan_repeat`` set, and a record carries both flags and the row and
       column parity that the same plan wrote.
   * - 13
     - ``ring_size[1]`` stuck at 0 in the rank scan's compare for a ring of 32 rows
     - The compare differs only for ``ring_size`` 3, and the table builder decodes only 0, 1 and
       2 from the symbol count.
   * - 18
     - ``state[2]`` inverted in the ``SELECTOR_OPEN`` compare that steers ``steering_full``
     - In ``IDLE`` both branches hold the register. ``SELECTOR_OPEN`` is entered only through
       ``ENDPOINT_GREY`` and ``ENDPOINT_DECODE`` from ``TABLE_PAD``, which leave ``step`` alone,
       and ``TABLE_PAD`` does not write ``steering_full``.
   * - 19
     - bit 1 of the ring reset value of ``u_tile1.u_ring_stop.write_data_q`` inverted
     - The tile reads ``write_data`` only with ``write_valid`` at address 0x9. The ring reset
       clears ``write_addr_q`` to 0 with the data, and every write loads address and data together.
   * - 25
     - ``alpha_high`` bit 2 stuck at 1 in the repacker's BC4 equal-extremes compare
     - Every modifier is at least 8, so ``alpha_high`` is above ``alpha_low`` for all inputs, and
       the mutant only raises it.
   * - 92
     - ``halt`` stuck at 0 as the decoder's stop condition, for ``overrun_limit`` alone
     - The extra loads happen only while ``halt`` holds the decoder in ``S_STOP``. Every read of
       the limit (``S_C`` of ``OP_VLC4`` or ``OP_VLC7``) follows the load in ``S_B`` that started
       the count.
   * - 93
     - the lookup queue's clear condition stuck at 0 for ``entry_sel_kind`` alone
     - The extra writes go to a free entry, and an entry is written again in the cycle of its
       push. The predictor takes ``head_sel_kind`` only with ``head_valid``.

Proofs
------

``make mutant-proofs`` proves each survivor in its own module. A copy of the module's RTL is
rewritten into the mutant (``scripts/mutant_proofs/survivors.toml`` holds the original and the
mutated text, which must match exactly once) and compared with the unchanged copy. The rewrite
reproduces the change that the sign-off command describes for the mutant, in RTL terms. Where the
proof rests on a rule of the surrounding design, a harness in ``scripts/mutant_proofs`` is the top
of both copies and holds that rule:

- 3: a record for a block at an even row and column gets ``pred_repeat`` when it has neither flag
  (``proof_endpoint_predictor``). This is the decoder's plan, as argued above, and is not proved.
- 13: ``ring_size`` is decoded from ``symbol_count`` exactly as the table builder decodes it
  (``proof_rank_scan``).
- 19: ``write_data`` is read as the tile reads it, gated by ``write_valid`` and address 0x9
  (``proof_ring_stop_write``). The whole byte is compared, not only the four lane bits.
- 92: the harness also shows ``overrun_limit`` while the operation is ``OP_VLC4`` or
  ``OP_VLC7`` (``proof_huffman_decoder``). This adds an output that both copies must agree on, so
  the claim gets stronger, not weaker. Without it neither prover found an answer.
- 93: the head is popped and its kind read only with ``head_valid``, as the predictor does
  (``proof_symbol_lookup``).

Mutants 18 and 25 need no harness, and every input that a harness does not name is free. The
equivalence checker proves five of the seven. It proves the mutated module's netlist against the mutated RTL and then against the
original RTL, from four cycles of reset with the registers free (mode strict for the repacker,
which has none). For 19 and 92 it found no relation between the registers (exit 2, after about two
minutes for 19 and the full budget of about 700 s for 92), and a property-directed reachability
run of SymbiYosys on 92 had no answer after 20 minutes. These two are proved on a Yosys miter of
the two copies, from all registers at zero, with ABC's ``dprove``, which merges the registers that
stay equal before it tries induction.

Run of commit e91f08d, ``make mutant-proofs``, 4 min 49 s on two threads::

    PROVED mutant 3 (all, equivalence): ... EQUIVALENCE PASS proof_endpoint_predictor
    PROVED mutant 13 (all, equivalence): ... EQUIVALENCE PASS proof_rank_scan
    PROVED mutant 18 (all, equivalence): ... EQUIVALENCE PASS txc_table_builder
    PROVED mutant 19 (all, induction): ... dprove: networks are equivalent
    PROVED mutant 25 (all, equivalence): ... EQUIVALENCE PASS txc_repacker
    PROVED mutant 92 (control, induction): ... dprove: networks are equivalent
    PROVED mutant 93 (control, equivalence): ... EQUIVALENCE PASS proof_symbol_lookup
    7 of 7 mutants proved to change no output

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module compared
     - Prover
     - Size
   * - 3
     - ``txc_endpoint_predictor``
     - equivalence checker
     - 3,535 cells, 850 registers
   * - 13
     - ``txc_builder_rank_scan``
     - equivalence checker
     - 693 cells, 67 registers
   * - 18
     - ``txc_table_builder``
     - equivalence checker
     - 24,654 cells, 7,678 registers
   * - 19
     - ``txc_ring_stop``
     - ``dprove``
     - 1,196 latches in the miter
   * - 25
     - ``txc_repacker``
     - equivalence checker
     - 166 cells
   * - 92
     - ``txc_huffman_decoder``
     - ``dprove``
     - 864 latches in the miter
   * - 93
     - ``txc_symbol_lookup``
     - equivalence checker
     - 2,095 cells, 575 registers

``make mutant-proofs-bad`` runs the same provers on two mutants that show at their module's ports
(``tests/cases/mutant_proofs_bad``): mutant 13 without its harness, where ``ring_size`` 3 reaches the
compare, and mutant 19 compared at the ring stop's own ``write_data``. Both fail with a difference
(exit 1 of the checker, and "networks are not equivalent" from ``dprove``), and the target passes
only then. Before its harness gated ``head_pop``, mutant 93 also failed: popping an empty queue let
a stale kind reach a valid head, which the predictor never does.

Sign-off run
------------

The sign-off mutant check was run once more on commit 09f8bd2, whose RTL and bench are those of
the last sign-off run (``signoff run signoff/txc_top.toml --only mutants -j 4``, 985 s). It drew
the same mutants and left the same seven survivors::

    OPEN  mutants      1 of 2 items passed, 985 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing
            OPT_EXPR pass (perform const folding).

The control draw passes at 18 of 20. The command's own proof of the survivors was stopped by the
system in this run (signal 9, with other runs holding most of the machine's memory), so it tried
none of them.

What stays open
---------------

- The sign-off command still counts 25 of 30 and 18 of 20, because it replaces a survivor only by
  its own proof, which does not finish on the whole top. The check over all modules stays open at
  one short of 26.
- The harness rules of 3 and 93 describe the decoder and the predictor. They are argued from the
  RTL and not proved at the lane level. The rule of 13 copies the table builder's own decode.
- The rewrites are made by hand from the sign-off command's description of each mutant. They are
  not compared with the mutated netlist that the sign-off command simulates.
- An x of the RTL is taken as 0 in both copies of the ``dprove`` miters.
