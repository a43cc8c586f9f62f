=================================
First global route, not finished
=================================

``flow/global_route.tcl`` (``make global-route``, outside CI) routes the
clock-tree database globally. Signals may use M2 to M7, and M1 is left to
the cell pins, as the platform does. The clock is kept on M5 to M7, because
the tree stage estimated its wires with M5 resistance and capacitance. Every
layer gets the platform's 0.25 capacity adjustment, and overflow is reported
rather than fatal, so that the congestion map can be read.

The script was run with 4 threads on the kept database of the clock-tree
run, before its two-buffer slew fix, which does not change the routing
problem. The resources after blockages and adjustment were:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal     648706        466397          28.10%
   M3         Vertical       847074        629370          25.70%
   M4         Horizontal     658468        490467          25.51%
   M5         Vertical       646915        478383          26.05%
   M6         Horizontal     480610        325056          32.37%
   M7         Vertical       509370        343774          32.51%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 50/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tracker\/u_stage\[3\].stage_clk

The router left overflow after its normal iterations and used all 50 extra
iterations, which took about 49 minutes. It had not written its congestion
report or the database 52 minutes after the start, so this record has no
overflow figure, no congestion map and no timing on routed estimates. A
trial on the unrepaired tree, without the 5,720 hold buffers, behaved the
same way and was stopped after 20 extra iterations.

The overflow that stays is the figure that decides the next step. If it
sits in M2 and M3 over the tracker in the middle of the strip, the
placement density there is the lever. If it sits in M5 to M7, the clock's
layer range is too narrow and should start at M4 as on the platform.

Not run: the make target itself (the script was run by hand with the same
environment), and any check of a routed database.

The run was ended without a result when the working session closed, so the
next attempt starts from the clock-tree database with the congestion report
as its first goal.
