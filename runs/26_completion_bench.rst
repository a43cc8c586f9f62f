=====================================================
Run 26: the completion-rule bench on both RTLs
=====================================================

Release 1.2's bench adds the cases of the completion table to
``test=errors`` (DR-18's stray last completion on an address-error request,
a completion before its entry is written, an error completion without
``last`` on an address error, an early last completion of a two-run request
and a duplicate last completion) and a ``T_WRPRE`` = 0 case on all 16 banks
to ``test=cmdgen``. The reference model keeps the same completion table.
The change is ``eco/completion_tests.patch``, which ``make patch-src``
applies after ``eco/completion_accept.patch`` to the copy in
``build/patch/src``.

We ran the sign-off's function checks twice with the same bench:

::

    signoff run signoff/daly_dmc.toml -j 4 --only lock,design,bench,coverage,mutants --out build/so_bench

at commit ``7629212`` (the copy holds the fixed RTL), and with
``--only lock,design,bench`` in a scratch worktree whose RTL was release
1.1's (``eco/completion_accept.patch`` reversed) and whose bench and model
carried the same change, byte for byte ``eco/completion_tests.patch``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's RTL
     - Release 1.2's RTL
   * - Bench items
     - 15 of 16, ``test=errors`` fails
     - 16 of 16
   * - RTL simulation of the twelve runs
     - not read
     - 18.7 s
   * - Lines, branches
     - not run
     - 100%, 99.6%
   * - Mutants, control mutants
     - not run
     - 29 of 30 (survivor 24, AR-2), 20 of 20

The first lines of ``test=errors`` on release 1.1's RTL are DR-18's case,
then CR-2's early last completion, taken by the old RTL::

    BENCH FAIL cycle 9804: client 5 id 0x70: status 0, expected 2 (latency -9742, bound 65535)
    BENCH FAIL cycle 9808: esc_fault not raised after an unknown completion tag
    BENCH FAIL cycle 9851: ESC_STATUS after a stray last completion on an address error: read 0x00000000 at 0x00c, expected 0x00000300 (mask 0x00000300)
    BENCH FAIL cycle 10269: client 5: completion id 0x70 before the last atom of id 0x6f completed

Mutant 103, which survived runs 18, 21 and 24 (AR-3), is killed by the
``T_WRPRE`` = 0 case. A first version that wrote four banks missed it,
because the mutant sits in ``bank[3]``'s counter and the case did not reach
it, so the case writes every bank. The LPDDR5 monitor needed one change for
that case: a precharge may start in the cycle after the bank's last column
command even when the programmed write-to-precharge time is 0.

The time-base wrap is still not in a configured run. The longest configured
run lasts 144,460 cycles, 14% of the 2^20 cycles to the wrap, and waiting for
it adds about 19 s of simulation to a budget of 40 s for the twelve runs,
which the gate-level simulation and every mutant repeat. Gate-level
simulation of the new cases was not run here; it runs in the sign-off of the
patched block (run 27). The weaknesses of the new cases are listed in the
specification, section Verification.
