Testbench of release 1.9
========================

Release 1.9 bounds the wait of a placed tone for its later candidate (interface specification, Reference
rule). This record gives the fault, the mend, the tests added and what stays open.

The fault
---------

At a lead of 0 every tone finds its own reference counted just before its read, so the port's side is
ahead. In a plan of 16 references a symbol, port 0's source withdrew ``tone0_valid`` for 16 tone periods
after tone 7 of a symbol and resumed at tone 8 of the next. The index did not fall, the count missed the
begin, and tone 8 was placed. Its only candidate was the earlier one, its own reference, but with the side
ahead the placement waited for a later one until 5 references had been counted. That reference lies a whole
symbol away. The FIFO's read side was held for about 5 tone periods, past the 4.6 at which the FIFO is
full, and the live source dropped tones while ``clean0_ready`` was 1. Tone 8 left 41 cycles after its
``rx_clk`` edge against 15 to 18. A pause that moved the lead from 0 to 2 tone periods, or to 15.8, 16 or
17 in the same plan, placed the first tone after it, which waited in the same way, and ports dropped 1 to 4
tones.

The same wait lost tones in plans with fewer references than tone periods, where 5 references span up to
10 tone periods, and after lead changes in plans of more than 20 references.

The mend
--------

The later candidate comes a reference symbol after the earlier one. A placed tone whose earlier candidate
was counted ``r`` references back, with ``N`` references in the last whole reference symbol and ``w``
counted while it waited, no longer waits when ``w + N - r`` exceeds 5 and takes the earlier at once. The
later candidate must also be counted within 18 core cycles of the tone reaching the FIFO's read side,
which is a lead of -4 tone periods, and the tone decides after 19 cycles at the latest (commit 68a78fe).

Two drafts were dropped on the partition's survey. A test of the reference symbol's length in cycles
(no second candidate in a symbol of 19.2 tone periods or more) took the earlier candidate in plans of 16
references in 20 tone periods where that candidate was itself past the lead of 15, and cancelled 400 to
455 tones of such runs with the previous symbol's reference. A window one cycle longer, or one more when a
reference is counted in its last cycle, took references at a lead of -4.2 after a pause to a lead of 11.8
in plans of 16 references (18 runs with a wrong pairing) and dropped a tone in 15 runs. A placement of a
tone still ahead at the window's end cut the drops of a withdrawal across three begins from 3 to 1, but
placed tones below the lead of -4 on the previous symbol's reference and broke the sign-off's run at
-5.4, so it was not kept.

Withdrawal survey
-----------------

``make withdraw-sweep`` runs the partition's pin-level bench under a pairing monitor and now counts the
tones dropped at the source. Besides release 1.8's 320 withdrawals it runs the lead-0 withdrawals of 3 to 31
tone periods across a symbol begin (145 runs) and withdrawals after which the tones resume at another lead
(846 runs). A run fails the survey on a dropped tone, on a tone cancelled with another symbol's reference
or when it cannot be judged.

.. table:: ``make withdraw-sweep``, seed 1, 1311 runs

   ============================= ============= ================ ================ =======================
   RTL                           runs passed   wrong pairing    dropped tones    survey
   ============================= ============= ================ ================ =======================
   release 1.8.1 (de470e2)       837           93               299              fails
   release 1.9 (68a78fe)         1097          0                3                fails (listed misses)
   ============================= ============= ================ ================ =======================

.. table:: Survey parts on release 1.8.1 and 1.9 (runs passed / with dropped tones / wrong pairing)

   ============================= ==================== ====================
   part                          release 1.8.1        release 1.9
   ============================= ==================== ====================
   release 1.8's 320             285 / 22 / 0         304 / 3 / 0
   lead 0, 3 to 31 periods (145) 111 / 34 / 0         145 / 0 / 0
   lead changes (846)            441 / 243 / 93       648 / 0 / 0
   ============================= ==================== ====================

``make withdraw-sweep`` at commit a2f21b6 gave release 1.9's row again, line for line, in 93 s, and exited
1. The three runs that still drop tones withdraw for 61 to 92 tone periods at a lead of 0 and miss three symbol
begins. The first tone then reads as ahead by a symbol, waits at the read side until 5 references are
counted and is placed as the 6th is counted, which holds the read side for about 6 tone periods; 3 tones are
dropped, as on release 1.8.1. That wait is the rule for a tone still ahead after 5 references, not the
placement's wait for a candidate, and it is not changed here.

The other 211 failing runs drop no tone and meet no other symbol's reference. In 126 of them a placement
pairs tones with the next symbol's reference after a change of lead, inside the accepted leads, and the
bench's update and gain-drop counts do not follow that pairing. The other 85 leave tones uncancelled, among
them release 1.8's 13 runs in plans of 24 references and runs of that plan at leads of 12 and 15, where
index ``t - 16`` of the next symbol, 8 references after index ``t``, overwrites the entry of tone ``t``
before it is read. On release 1.8.1
the same two kinds counted 81 and 49 runs.

Tests added
-----------

Two parts join the top-level bench (eco/tb_1.9.patch). Each counts the tones that every port's live source
drops at the pins (``tone<p>_valid`` 1 with ``tone<p>_ready`` 0 at an ``rx_clk<p>`` edge) and fails on any.

- ``+test=idle``, last part (input 1). From power-on in symbols of 16 tones at a lead of 0 with the
  coefficients held, port 0's source withdraws after tone 7 for 16, 18, 20 and 23 tone periods, each across
  a symbol begin that the count misses, and then both streams pause and start again at a lead of 2. Each
  resumed tone must leave 15 to 18 cycles after its ``rx_clk`` edge and be cancelled with its own
  reference.
- ``+test=references``, last part (input 2). After a pause the ports resume at leads of 15.8, 16, 17 and 2
  tone periods in symbols of 16 tones; each tone must be cancelled with the reference of its index inside
  the accepted lead.

.. table:: The new parts on both RTLs

   ================================ ==================================== =================================
   part                             release 1.8.1 (de470e2)              release 1.9 (68a78fe)
   ================================ ==================================== =================================
   idle, withdrawals at lead 0      resumed tones out 41 cycles after    out 18 cycles after their edges,
                                    their edges; then the pause to lead  every tone with its own
                                    2 drops 4, 1, 1 and 1 tones on       reference, none dropped
                                    ports 0 to 3; run FAILS
   references, pause to 15.8 to 17  tone 8 out 41 to 42 cycles after     none dropped, run passes
                                    its edge, 2, 1, 1 and 1 tones
                                    dropped; run FAILS
   ================================ ==================================== =================================

The bench's model takes the bounded wait: a later candidate counted within 18 cycles of the tone reaching the
read side, and none when it lies a whole reference symbol away. On release 1.9's RTL all twelve runs pass
(a build of the bench in Verilator, four runs at a time). The ID that the bench expects is 0x5EC4_0700, so
apb and ready also fail on release 1.8.1's RTL for that alone.

The partition's extra bench gains input 1 at its pins, ``+tones=16 +period=16 +lead=0 +withdraw=168
+withdraw_len=16``, which drops 2 tones on release 1.8.1's RTL and none on release 1.9's, and its run
``+tones=24 +period=24 +lead=0 +withdraw=243 +withdraw_len=92 +ref_skew=1`` now fails on release 1.8.1 (2
tones dropped) and passes on release 1.9. The run at a lead of -5.4 (``+lead_after=-5 +ref_skew=2``) drops
78 tones on both, below the accepted lead, and the bench reports them as allowed there.

Open
----

- The three survey runs above, which drop 3 tones after a withdrawal across three symbol begins at a
  lead of 0.
- In the references run's segment at a lead of -5 tone periods, below the accepted lead, ports 0 and 2 drop
  64 tones each at the source on release 1.9's RTL against 1 on release 1.8.1's, since a placed tone there
  finds no later candidate inside the window and the next tone is placed again. The segment allows loss at
  the source and passes; the cause was not traced further.
- The window for the later candidate is exact in simulation, where the FIFO's synchronizer has a fixed
  latency in core cycles. A synchronizer that resolves a cycle late in silicon moves the window by up to
  0.2 tone periods at the lead of -4.
