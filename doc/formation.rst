tetepare-ulbf weight formation
==============================

The weight formation turns the Gram matrix ``G`` and the channel estimates ``H`` of each
subband into the zero-forcing weights ``W = G^-1 H^H``. For every subband the Givens
engine loads ``[G | I]`` into a workspace, reduces it to ``[R | Q^H]`` with complex Givens
rotations, and solves ``R X = Q^H`` by back-substitution in the same workspace, so ``X``
is a scaled ``G^-1``. The weight former then multiplies ``X`` by ``H^H`` one complex
multiply-accumulate a cycle and writes the 12-bit weights over the subband's Gram rows in
the forming slot. The two workspaces alternate between subbands, so the Givens engine
works on subband ``s + 1`` while the weight former works on subband ``s``.

Everything below is integer arithmetic and is bit-exact. A reference model that follows
this chapter gives the same weights as the RTL. Only the final weights are visible, so the
workspace contents are given as a model of the computation and the RTL may keep some of
them in registers instead.

Notation
--------

All values are two's complement and every complex value is handled as its I and Q parts
separately. The following operators are used throughout.

===================  =================================================================
Operator             Meaning
===================  =================================================================
``x >>> n``          arithmetic shift right (floor division by ``2^n``)
``rnd(x, n)``        ``(x + 2^(n-1)) >>> n`` for ``n >= 1``, rounding half up
``sat(x, n)``        clamp to ``[-2^(n-1), 2^(n-1) - 1]``
``bitlen(x)``        number of bits of the unsigned value ``x`` (``bitlen(0) = 0``,
                     ``bitlen(1) = 1``, ``bitlen(255) = 8``)
``isqrt(x)``         ``floor(sqrt(x))``
``c * x``            complex product, ``(cI xI - cQ xQ) + j (cI xQ + cQ xI)``, exact
``conj(c)``          ``(cI, -cQ)``
===================  =================================================================

Products and sums inside one formula are exact. Rounding and saturation happen only where
a formula says so, and always to I and Q separately.

Inputs
------

The Gram matrix of subband ``s`` is read from the forming weight slot. Row ``{s, j}``
(``j = 0..7``) holds column ``j`` of ``G``, with ``G[i][j]`` at bits ``48 i + 47 : 48 i``,
I in the low 24 bits and Q in the high 24 bits. ``G`` comes from the chain with 12-bit
weights and 16-bit samples, so it is close to Hermitian but not exactly. The algorithm
never assumes symmetry and uses all 64 entries.

The estimates come from the estimate memory. ``H[a][m]`` is the estimate of antenna ``a``
(0 to 31) for layer ``m`` (0 to 7). It is entry ``a % 4`` of word ``{s, m, g}`` with
``g = a / 4``, which lies in estimate memory ``g % 4`` at address
``16 s + 2 m + g / 4``. Entry ``e`` of a word is at bits ``32 e + 31 : 32 e``, 16-bit I
low and 16-bit Q high.

The Givens engine starts when every Gram row of the slot is stored, up to a slot after
the formation started (tetepare-ulbf specification, section Weight formation). At that
point the formation latches ``weight_shift``, ``num_subbands`` (1 to 16) and the
``mask16`` of its start, and uses them for every subband. A WEIGHT_SHIFT write while
STATUS.FORMING is set may therefore still reach the formation under way.

Workspace
---------

Each workspace is a 128-word by 64-bit register file. A word holds one complex entry,
32-bit I in bits 31:0 and 32-bit Q in bits 63:32. The workspace holds the 8 by 16 matrix
``A``, with entry ``A[r][c]`` at address ``16 r + c``. Columns 0 to 7 hold the ``G`` part
and columns 8 to 15 the ``Q^H`` part. Subband ``s`` uses workspace ``s % 2``.

Loading sets, for ``i, j = 0..7``:

* ``A[i][j] = G[i][j] * 2^4`` (I and Q sign-extended from 24 bits, then shifted),
* ``A[i][8 + j] = 2^29`` if ``i = j`` and zero otherwise (Q zero).

The scaling follows from the column norms. A Givens rotation is unitary and acts on rows,
so it keeps the norm of every column. A column of ``G`` has eight entries of at most
``2^23 sqrt(2)`` in magnitude, so its norm is below ``2^25`` and after the shift below
``2^29``. A column of the identity part has norm ``2^29``. No entry can therefore exceed
``2^29`` in magnitude during the QR, except for the small growth from rounded rotation
parameters (below ``2^-14`` a rotation), which leaves a factor of almost two below the
32-bit limit. Every write still saturates to 32 bits.

QR by Givens rotations
----------------------

The engine zeroes the sub-diagonal entries column by column. The rotations run in this
order: ``(k, j)`` for ``k = 0..6`` and ``j = k + 1..7``, 28 rotations, and then a phase
step on row 7. A rotation is never skipped. When ``b`` is zero it only turns the phase of
row ``k``, so every diagonal entry of ``R`` ends up real and non-negative.

Rotation parameters
~~~~~~~~~~~~~~~~~~~

Rotation ``(k, j)`` uses the pivot ``a`` and the entry to be zeroed ``b``:

* ``a = A[k][k]`` read from the workspace for the first rotation of a column
  (``j = k + 1``), and ``a = (d, 0)`` with ``d`` from the previous rotation of the same
  column otherwise,
* ``b = A[j][k]``.

The parameters are computed from the top 16 bits of the four magnitudes:

#. ``v`` is the bitwise OR of the four 32-bit magnitudes ``|aI|``, ``|aQ|``, ``|bI|``
   and ``|bQ|`` (where ``|-2^31| = 2^31``), ``L = bitlen(v)`` and
   ``sh = max(0, L - 16)``.
#. ``u_x = |x| >> sh`` for each ``x`` in ``aI, aQ, bI, bQ``, so ``u_x < 2^16``.
#. ``n2 = u_aI^2 + u_aQ^2 + u_bI^2 + u_bQ^2`` (below ``2^34``) and
   ``r = isqrt(n2)`` (below ``2^17``).
#. If ``r = 0``, then ``ca = (65536, 0)`` and ``cb = (0, 0)``. Otherwise each part is
   ``c_x = floor(u_x * 2^16 / r)``, negated when ``x < 0``, giving
   ``ca = (c_aI, c_aQ)`` and ``cb = (c_bI, c_bQ)``. Because ``u_x <= r``, every part
   lies in ``[-65536, 65536]`` and fits 18 bits.
#. ``d = min(r * 2^sh, 2^31 - 1)``.

The parameters are fractions with ``2^16`` standing for one. Both ``floor`` operations
are exact integer operations on non-negative values, so the hardware computes ``r`` with
a digit-by-digit square root and each ``c_x`` with a restoring division, one bit a cycle.

Row update
~~~~~~~~~~

For every column ``c = k + 1..15``, with ``p = A[k][c]`` and ``q = A[j][c]`` taken
before the rotation:

* ``A[k][c] = sat(rnd(conj(ca) * p + conj(cb) * q, 16), 32)``
* ``A[j][c] = sat(rnd(-cb * p + ca * q, 16), 32)``

where ``-cb`` is ``(-c_bI, -c_bQ)``. Each output part is the exact sum of four
products of a 32-bit entry and an 18-bit parameter, rounded once. Then
``A[k][k] = (d, 0)`` and ``A[j][k] = (0, 0)``. The forced values replace the computed
ones, which differ from them only by the rounding of the parameters. Before rotation
``(k, j)`` both rows are zero beyond column ``8 + j``, and a rotation keeps zeros at
zero, so the engine stops at that column.

Phase step
~~~~~~~~~~

After rotation ``(6, 7)``, row 7 gets a rotation with ``a = A[7][7]`` read from the
workspace and ``b = (0, 0)``. For ``c = 8..15``, ``A[7][c]`` is updated as ``A[k][c]``
above with ``q = 0``, and ``A[7][7] = (d, 0)``.

After the phase step ``A[i][i] = (d_i, 0)`` for every row, where ``d_i`` is the ``d`` of
the last rotation that used row ``i`` as its pivot row.

Back-substitution
-----------------

The diagonal of ``R`` is real, so back-substitution needs only one reciprocal a row. It
runs in two passes over the workspace: every row is first divided by its diagonal, and
then rows are eliminated upward with the normalized off-diagonal entries as coefficients.

Normalization
~~~~~~~~~~~~~

For each row ``i = 0..7``, with ``d = d_i``:

* If ``d < 256`` the row is treated as singular and ``A[i][c] = (0, 0)`` for
  ``c = i + 1..15``.
* Otherwise ``P = bitlen(d)`` (9 to 31), ``dt = floor(d * 2^17 / 2^P)`` (the top 17 bits
  of ``d``, between ``2^16`` and ``2^17 - 1``) and ``m = floor((2^33 - 1) / dt)``,
  which lies between ``2^16`` and ``2^17 - 1``.
* For ``c = i + 1..7``: ``A[i][c] = sat(rnd(A[i][c] * m, P), 32)``. These are the
  off-diagonal entries of ``R`` divided by ``d``, with ``2^16`` standing for one.
* For ``c = 8..15``: ``A[i][c] = sat(rnd(A[i][c] * m, P - 2), 32)``. These are the
  ``Q^H`` entries divided by ``d`` and scaled by ``2^18``.

The product ``A * m`` is the exact product of the 32-bit part and the real 17-bit ``m``.

Elimination
~~~~~~~~~~~

For ``t = 7`` down to 1, and within it for ``i = t - 1`` down to 0:

* ``e = (sat(-A[i][t]_I, 18), sat(-A[i][t]_Q, 18))``, the negated normalized
  coefficient,
* for ``c = 8..15``: ``A[i][c] = sat(rnd(65536 * A[i][c] + e * A[t][c], 16), 32)``.

The order matters because every step rounds. When row ``t`` is used, its columns 8 to 15
have received all eliminations from the rows below it, so they hold row ``t`` of the
result. Columns 0 to 7 are never changed by the elimination.

Result
~~~~~~

``X[l][m] = A[l][8 + m]`` for ``l, m = 0..7``. Ignoring rounding,
``X = 2^18 * 2^29 * (2^4 G)^-1 = 2^43 G^-1``. For a channel whose estimates are around
``2^12`` the entries of ``X`` stay near ``2^26``, so 32 bits leave room for a channel
four times weaker or a spread of the eigenvalues of ``G`` well beyond a typical one.

Weight former
-------------

For each layer ``l`` and antenna ``a`` the former accumulates

``acc[l][a] = sum over m = 0..7 of X[l][m] * conj(H[a][m])``

exactly (products of 32-bit and 16-bit parts, a sum of at most ``2^50`` in magnitude),
and the weight is

``W[l][a] = sat(rnd(acc[l][a], WEIGHT_SHIFT + 16), 12)``

in I and Q. When the formation's mask is set (``mask16``), ``W[l][a] = (0, 0)`` for
``a = 0..15``.

Weight ``k = 32 l + a`` is written to row ``{s, k / 16}`` of the forming slot at bits
``24 (k % 16) + 23 : 24 (k % 16)``, I in the low 12 bits. Row ``r`` of a subband therefore
holds layer ``r / 2`` and antennas ``16 (r % 2)`` to ``16 (r % 2) + 15``. The 16 rows
overwrite rows 0 to 7 that held the subband's ``G``, which has been read by then.

WEIGHT_SHIFT
~~~~~~~~~~~~

======  ============  ====  =====  ========================================================
Offset  Name          Bits  Reset  Meaning
======  ============  ====  =====  ========================================================
0x018   WEIGHT_SHIFT  4:0   12     right shift of the weight sum beyond 16, applied as
                                   ``rnd(acc, WEIGHT_SHIFT + 16)``. Bits 31:5 read zero.
======  ============  ====  =====  ========================================================

The gain follows from the chain. A Gram job computes
``G = H^H H / 2^11`` (weights ``conj(h) / 2^4`` and a shift by 7 in each tile), so
``X H^H = 2^43 G^-1 H^H = 2^54 (H^H H)^-1 H^H`` and

``W H = 2^(38 - WEIGHT_SHIFT) I``

up to rounding. The combiner scales a layer by ``2^-15`` (7 in the tile and 8 in the
output stage). With samples ``x = H s`` the layer output is therefore

``y = 2^(23 - WEIGHT_SHIFT) s``,

that is ``2^11 s`` at the reset value. For example, a channel estimated at ``2^13`` and a
symbol that reaches the antennas at ``2^13`` (``s = 1``) gives layers of about 2048.

The reset value suits estimates of ``2^12`` to ``2^14`` (RMS of each complex entry) with
32 antennas. At ``2^13`` the diagonal of ``G`` is about ``2^20`` and a weight of a
32 by 8 channel with independent entries has an RMS of about ``2^(38 - 12) / (2^13 sqrt(768))``,
roughly 300, so the peaks stay under the 12-bit limit of 2047. At ``2^12`` the weights
double and the largest ones come close to the limit, where a shift of 13 is safer. With
16 antennas the weights are about two and a half times as large, and one step more is
needed.

Schedule
--------

A formation starts on ``start`` and processes subbands ``0`` to ``num_subbands - 1``.
``busy`` is high from the cycle after ``start`` up to and including the cycle of
``done``. A ``start`` while ``busy`` is high is ignored.

Each subband goes through two engines. The cycle counts below were measured in the
unit testbench of the RTL on random channels. They depend on the data only where a
singular row skips its reciprocal and so shortens the normalization.

==================  ===========================================  ==========
Engine              Work                                         Cycles
==================  ===========================================  ==========
Givens engine       load ``[G | I]`` (64 weight-memory reads,     189
                    128 workspace writes) and the first
                    rotation's parameters
                    28 rotations                                  1,679
                    phase step                                    24
                    normalization, 8 rows                         187
                    elimination, 28 row pairs                     524
weight former       16 rows of 16 weights, 8 MACs a weight,       2,058
                    one row write every 128 cycles
==================  ===========================================  ==========

The Givens engine takes subband ``s`` when it has finished subband ``s - 1`` and the
former has finished subband ``s - 2``, which frees workspace ``s % 2``. The former takes
subband ``s`` when the Givens engine has finished it. The Givens engine sets the pace at
2,605 cycles a subband, and a 16-subband formation takes 43,741 cycles from ``start``
to ``done``. A ``num_subbands`` of 0 or above 16 is taken as 16.

Access order
~~~~~~~~~~~~

The forming slot has a single port, shared by the Givens engine's reads of ``G`` and the
former's row writes. A row write has priority and a read that meets it waits one cycle.
The Givens engine reads each Gram row eight times, once for every entry, so it needs
no row buffer. The two never touch the same subband at the same time, because the
former writes subband ``s`` only after its ``G`` has been loaded and the engine then
reads subband ``s + 1``. The estimate memory is only read, by the former, one word a cycle. ``est_released``
pulses for one cycle after the data of the last estimate read of the last subband has
been taken. ``done`` pulses for one cycle when the last row of the last subband has been
written.

Row scoreboard
~~~~~~~~~~~~~~

The workspace has one read and one write port and no write-through, and a rotation writes
back rows that the next rotation reads. The engine counts, for every row, the words it has
read for update and not yet written back. A row operation starts only when both of its
rows have a count of zero. A read for the next operation's parameters also waits while
its row belongs to the operation that is still streaming, because that operation may not
have read the word yet. Within one operation each word is read once before it is
written, so the operation never waits on itself.

Worked example
--------------

The first rotation of a subband with estimates around ``2^13``. The Gram matrix has
``G[0][0] = (786157, -144)`` and ``G[1][0] = (-36143, 88335)``, so after loading
``a = (12578512, -2304)`` and ``b = (-578288, 1413360)``.

========================  ================================================
Step                      Value
========================  ================================================
``L``, ``sh``              ``24``, ``8``
``u``                     ``49134, 9, 2258, 5520``
``n2``, ``r``             ``2449719001``, ``49494``
``ca``                    ``(65059, -11)``
``cb``                    ``(-2989, 7309)``
``d``                     ``49494 * 256 = 12670464``
========================  ================================================

For column 1, ``p = A[0][1] = (-578128, -1413792)`` and
``q = A[1][1] = (13021264, -256)``. The row update gives
``A[0][1] = (-1167592, -2855803)`` and ``A[1][1] = (12742447, -2444)``, and
``A[0][0]`` becomes ``(12670464, 0)``. The next rotation, ``(0, 2)``, starts from
``a = (12670464, 0)`` and gives ``ca = (64692, 0)`` and ``d = 12835584``.
