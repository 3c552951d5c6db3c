Second review cases
===================

A second reading of the plan and the requirements gave four cases, entered in the design review as DR-11 to
DR-14. Each was written as a directed sequence of the bench from the specification and run on the RTL as it
stood (commit 6b4c9b1, the RTL of route-6) before any fix. Two of them hung or lost data, and commit f77b7b9
changed the RTL for them. The other two were settled in the specification, the interface and the reference
model, with no RTL change.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - case
     - sequence (run)
     - RTL of 6b4c9b1
     - RTL of f77b7b9
   * - DR-11
     - reset skew (``core_reset``)
     - passes with the crossbar model that waits for its first request credit. With ``+xbar_eager=1`` the
       model sends its credits as soon as its port leaves reset, and credits are lost: all 3 at a release 4
       cycles before the slice (60 requests never answered), 2 at 3 cycles, 1 at 2 cycles
     - the same. The case is a rule of the crossbar port, now in the interface
   * - DR-12
     - interleave (``basic``)
     - passes: 2,048 slice-local lines, 512 requests a bank and 8 a set, 2,048 misses on the first pass and
       2,048 hits with no memory read on the second. With ``+interleave_unmapped=1`` (chip addresses
       forwarded) every request goes to bank 1 and 32 of 256 sets, and the second pass has 0 hits
     - the same. The case is the address definition, now in the interface and the reference model
   * - DR-13
     - in-order issue set in traffic (``locked``)
     - hangs: "bank 0: in-order set while W waits for the way Y holds: 0 requests still queued and 2
       unanswered after 4000 cycles"
     - passes, and then 1,200 random requests with misses pass while the bit and the way mask are written
       at random
   * - DR-14
     - counter clear and a second control write in the next ring cycle (``ring``)
     - fails with 16 errors: 10 of 16 clears lost (for example "clear then 00000001 in the next ring cycle,
       phase 0: counters read hit 12 miss 5 conflict 16, expected 0"), a clear in traffic lost ("hit count
       0, expected 176 to 511"), and bit 1 read back as 1
     - passes

The bench then had 15 runs, over the sign-off command's limit of 12, so each new sequence was folded into the
run named above, after a reset of both domains. Each sequence still runs alone by name (``+test=reset_skew``,
``+test=interleave``, ``+test=in_order``, ``+test=clear``). The same change made every reset pulse that the
bench drives meet the interface's minimum (``rst_core_n`` low for at least 3 ring cycles), which the older
core-reset pulses of 4 to 6 core cycles did not, and the bench now fails a shorter pulse.

Protocol model
--------------

The pipeline model now has the in-order bit and the issued bit. A run at one bank of three entries and three
return slots (``l2s_pipeline_three_entries``) is needed to reach the case, because every valid entry holds a
return slot. It passes with the fix (3,526,394 states, 139 s), and the variant with the old rule
(``l2s_pipeline_no_in_order_replay``) ends in the deadlock of DR-13 after 597,263 states. In the model the ring
sets the bit once and never clears it, because a bit free to change both ways had not finished after 300 s and
4.4 million states. Clearing the bit in traffic is therefore checked only by the bench.

Layout and sign-off
-------------------

The RTL change adds an issued bit to each of the 32 entries, the in-order hold term over the age matrix and one
register for the clear command, 530 synthesized cells in all. Route-7 is ``make layout`` at commit f77b7b9, and
signoff-4 is the whole sign-off command on it with ``--record``, run at commit d37816a, which has the same RTL
and flow and the bench's new sequences. It gave SIGNOFF PASS, 28 checks passed.

=====================  ==================  ==================
figure                 route-6, signoff-2  route-7, signoff-4
=====================  ==================  ==================
synthesized cells      36,484              37,014
placed cells           48,167              50,447
hold cells             4,190               5,735
utilization            53.2%               53.4%
die area (um2)         74,485              74,660
mutants, all           26 of 30            26 of 30
mutants, control       19 of 20            19 of 20
lines, branches        621, 203 of all     636, 208 of all
setup slack, SS        +69.6 ps            +94.0 ps
hold slack, FF         +7.5 ps             +9.0 ps
power at SS            143.8 mW            143.9 mW
IR drop at SS          1.69% / 1.58%       1.64% / 1.56%
=====================  ==================  ==================

Route-4, route-5 and route-6 share one RTL and had 4,962, 5,377 and 4,190 hold cells with changes of the
floorplan and the grid, and most hold cells sit on scan inputs and macro inputs. The 1,545 more hold cells of
route-7 were not traced to the new logic.

Not checked
-----------

- That several clears written before the first is carried give one clear: the ports cannot tell one clear from
  two.
- A clear pending across a core or a ring reset.
- The bounds on the hit count after a clear in traffic are worked out for the 1,250 ps clock. With
  ``+period_ns=15`` the clear sequence fails that check, so the bench is right only at the specification's
  period, which is the one that sign-off runs.
- The bench's synchronizers are exact, so the skew sequence does not model a synchronizer that resolves a
  cycle late. Its sweep from 4 cycles before to 8 after covers that cycle.
- The protocol model's hold compares the model's ages, not the RTL's age matrix.
