Hash allocation study
=====================

The plane's two hash polynomials share a factor. 0x07 is
``(x + 1)(x^7 + x^6 + x^5 + x^4 + x^3 + x^2 + 1)`` and 0x2F is
``(x + 1)(x^7 + x^6 + x^5 + x^2 + 1)``, so the map from a 28-bit key to the
pair ``(h0, h1)`` has rank 15 instead of 16. Only half of the row pairs can
occur, and the parity of ``h0 ^ h1`` is set by the seeds alone. When that
parity is 0, as with the reset value of ``SEED``, ``h0 = h1`` for one key in
128 (twice the rate of independent hashes). When it is 1, no key has a single
candidate row. We wanted to know whether this costs allocations, since the
specification asks for no allocation failure at 75% context load (768 of
1,024 contexts).

The script ``model/hash_load.py`` computes both indices as the plane does,
the CRC of ``{group, source}`` XOR the CRC of ``{seed[11:0], seed}``, with
both seeds drawn at random for each trial as one write of ``SEED``. Its CRC
agreed with ``cresset_hash`` for 203 values and all four polynomials here,
in a throwaway simulator bench that is not kept. It places new flows by the
engine's rule (the candidate row with more free slots, ``h0`` on a tie, the
lowest free bank, then the lowest free CAM entry) and counts a failure when
both rows and the CAM are full. Relocation follows the engine too: the next
CAM flow from a rotating pointer goes to a free slot of its rows, or else
into the slot of the victim that the eight-slot counter names, if that
victim's alternate row has a free bank other than its own. Because the
engine relocates only in idle slots, the script runs 0, 1/8 or 1 relocation
attempt per new flow. Each trial fills the table to 1,024 contexts, then
starts again, fills to 768 and replaces 1,536 flows one at a time (a random
resident leaves and a new flow arrives). Keys are either random, or source
ports 0 to 63 of consecutive groups from a random base, taken in random
order.

Besides the current pair we ran 0x1D and 0x4D (``x^8 + x^4 + x^3 + x^2 + 1``
and ``x^8 + x^6 + x^3 + x^2 + 1``). Both are primitive, hence irreducible, and
they are distinct, so they share no factor and the joint map has rank 16.
The pair 0x07 and 0x1D shows whether changing ``h1`` alone would do.

::

   python3 model/hash_load.py --trials 2000 --jobs 4
   python3 model/hash_load.py --trials 20000 --churn 0 --keys random --pairs current,irreducible --moves 0 --jobs 4
   python3 model/hash_load.py --trials 400 --keys random --pairs current,irreducible --moves 0.125,0.25,0.5,1 --order oldest --jobs 4

Results
-------

Trials that saw at least one allocation failure by the given load, out of
2,000, with random keys (first command):

.. list-table::
   :header-rows: 1

   * - pair
     - relocations per new flow
     - 75%
     - 80%
     - 85%
     - 90%
     - churn at 75%
     - CAM at 75%, mean and max
   * - 0x07, 0x2F (current)
     - 0
     - 0
     - 149
     - 1,712
     - 2,000
     - 2,000
     - 5.31, 16
   * - 0x1D, 0x4D
     - 0
     - 1
     - 90
     - 1,657
     - 2,000
     - 2,000
     - 5.04, 16
   * - 0x07, 0x1D
     - 0
     - 0
     - 100
     - 1,677
     - 2,000
     - 2,000
     - 5.03, 14
   * - 0x07, 0x2F (current)
     - 1/8
     - 0
     - 5
     - 617
     - 1,983
     - 1,851
     - 1.60, 12
   * - 0x1D, 0x4D
     - 1/8
     - 0
     - 1
     - 474
     - 1,985
     - 1,808
     - 1.42, 13
   * - 0x07, 0x2F (current)
     - 1
     - 0
     - 0
     - 4
     - 574
     - 0
     - 0.14, 5
   * - 0x1D, 0x4D
     - 1
     - 0
     - 0
     - 0
     - 405
     - 0
     - 0.12, 3
   * - 0x07, 0x1D
     - 1
     - 0
     - 0
     - 0
     - 422
     - 0
     - 0.14, 4

With port keys the pairs cannot be told apart (with one relocation per new
flow, 37, 33 and 21 trials failed by 90%, and none by 85%). A linear hash
spreads such regular keys evenly over the rows.

At 75% no pair fails while the engine relocates, in the fill or in the
churn. Without any relocation a fill to 75% fails about once in 20,000
trials for either pair. The second command gave 1 of 20,000 for the current
pair and 0 of 20,000 for 0x1D and 0x4D, and the first gave 0 and 1 of 2,000.
Above 75% the current pair fails more often: 1,332 against 1,107 of 20,000
trials at 80% without relocation, and 574 against 405 of 2,000 at 90% with one
relocation per new flow. The whole difference comes from the seeds whose
parity allows ``h0 = h1``. At 80% without relocation the second command
gave::

   current,0x07/0x2F,15,random,0,one-row,10092,1,823,8724,...
   current,0x07/0x2F,15,random,0,two-rows,9908,0,509,8201,...
   irreducible,0x1D/0x4D,16,random,0,all,20000,0,1107,16767,...

That is 8.2% of trials for seeds with single-row flows, 5.1% for the others
and 5.5% for the coprime pair.

Decision
--------

The RTL keeps 0x07 and 0x2F. There is no allocation failure at 75% load with
the current pair, and at that load no pair is measurably better. A
polynomial change would touch the hardened plane and the testbench's hash
for a gain that shows only above the required load. Seeds whose parity term
is 1 avoid the worse half entirely. The interface specification now states
the parity rule in its section on hash indices.

What this does not cover
------------------------

Churn needs relocation at a rate of its own. With flows leaving oldest first
(third command), 396 of 400 trials failed at 1/8 relocation attempts per new
flow, 46 at 1/4 and none at 1/2 or 1, and 0x1D with 0x4D did about as well
(380, 29, 0 and 0). By our reading of the issue rules, the engine at full
cell rate gets a relocation slot only about once in ten cells. A
load in which nearly every cell opens a new flow while the table stays at
75% could then overflow the CAM whatever the hash. This estimate has not
been checked in simulation.

The model leaves out the reorder windows, lookups, aging and the timing of
idle slots. A relocation attempt stands for one idle maintenance slot, and a
flow leaves at a random or the oldest place in the table.

The script checks its own hash tables against the bitwise CRC at start and
stops on a mismatch. With a broken table put in on purpose it stopped with
``hash tables disagree with the CRC for poly 0x07``.
