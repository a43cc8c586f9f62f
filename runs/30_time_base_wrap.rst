====================================================
Run 30: the time-base wrap in a configured run
====================================================

Release 1.1's testbench checked deadlines across the wrap of the 20-bit
time base only with ``+wrap``, which no configured run set, because the
wait of about 2^20 cycles was thought too long for the 40 s that sign-off
allows the twelve runs. ``eco/time_base_wrap.patch`` now ends every
``test=throttle`` run at the wrap, with the checks that ``+wrap`` made, and
``+wrap`` is gone. The wait runs on an idle block, on which only the LPDDR5
monitor and the outputs are checked and the inputs hold their values.

We timed 400,000 idle cycles of the bench, built as sign-off builds it
(Verilator ``--binary --timing``), with the machine under load. About 99% of
the time goes to the design's own evaluation (tracker entries 25%, the
scheduler passes of Verilator's model 32%, the other units 30%, client ports
7%). The testbench's per-cycle work is about 1.2 us of 14.4 us a cycle,
which the idle wait saves. Closing the ports or stopping refresh while idle
changed the time by less than the noise.

The runs were made with ``signoff run`` on a scratch copy of the
configuration that left out the ``[frozen]`` table, which did not exist
yet, with ``-j 4`` while a detailed route ran with 12 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the wrap
     - With the wrap
   * - ``test=throttle``, CPU time
     - 2.25 s
     - 15.02 s (14.99 s on a repeat)
   * - Twelve runs together
     - 14.78 s
     - 26.40 s (26.92 s on a repeat)
   * - Coverage, lines and branches
     - 100%, 99.6%
     - 100% (1,215 of 1,215), 99.6% (532 of 534)
   * - Mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30 (survivor 24), 20 of 20
   * - ``test=throttle`` on the synthesized netlist
     - not timed
     - 65.7 to 70.4 s per start, all four starts pass

The wrap check was seen to fail once. On a scratch copy of the RTL whose
late compares ignore the wrap (``now >= expiry`` instead of ``now ==
expiry`` in ``lat_tracker`` and ``tracker_entry``), the old bench passes
``test=throttle`` and the new one fails at the wrap::

    BENCH FAIL cycle 1048486: esc_miss[6] raised with no late request of that client
    BENCH FAIL cycle 1048533: client 6 id 0xd5: status 1, expected 0 (latency 46, bound 32767)
    BENCH FAIL 8 errors

Gate-level simulation on the final netlist was not part of this run. It
runs in the sign-off of the patched block.
