Arithmetic of a channel-iteration
=================================

This page fixes every number format and every rounding step of one
channel-iteration. The RTL and the reference model (``model/trk_model.py``)
follow it bit for bit, so a record from the engine can be compared word for
word with the model's. Operations are on two's-complement integers.

Notation
--------

``x >> n``
   Arithmetic shift right, which rounds towards minus infinity.
``shift(x, s)``
   ``x >> s`` for ``s >= 0`` and ``x << -s`` for ``s < 0``, on an integer wide
   enough to hold the result.
``sat16(x)``, ``sat32(x)``
   Saturation to the signed 16-bit or 32-bit range.
``msb(x)``
   Index of the highest set bit of a positive integer (``msb(1) = 0``).

Products and sums are exact unless a ``>>``, ``sat`` or a stated width says
otherwise. Where the RTL splits an expression across pipeline stages it must
keep enough bits that the result is the exact one.

Quantities
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width and format
     - Unit of one LSB
   * - Correlation ``I``, ``Q``
     - signed 16
     - correlator output unit
   * - Shape ``R`` (table bits 15:0)
     - signed 16, Q1.14
     - 2^-14 of the peak
   * - Slope ``S`` (table bits 31:16)
     - signed 16, Q1.14
     - ``R[i+1] - R[i]``, per table step of 1/64 chip
   * - Code delay ``tau`` (state)
     - signed 32, Q8.24
     - 2^-24 chip
   * - Carrier phase ``phi`` (state)
     - unsigned 32, wraps
     - 2^-32 turn
   * - Frequency ``omega`` (state)
     - signed 32
     - 2^-32 turn per epoch (0.2328 mHz)
   * - Frequency rate ``alpha`` (state)
     - signed 32
     - 2^-40 turn per epoch squared
   * - Amplitude ``amp`` (state)
     - signed 16
     - correlator output unit
   * - Reference epoch ``n_ref`` (state)
     - unsigned 16, wraps
     - one epoch
   * - Cosine, sine
     - signed 16, Q1.14
     - 2^-14
   * - Jacobian entries, residual
     - signed 16
     - see below
   * - Normal-matrix and right-hand-side sums
     - signed 48
     - products of the 16-bit entries

The model of a stored correlation at window epoch ``u`` (0 is the oldest,
63 the newest) and tap ``k`` is ``amp * R(x) * exp(j*2*pi*theta)``, with

.. code-block:: text

   theta(u) = phi + omega*u + alpha*u^2                      (turns)
   x(u, k)  = tau + kappa*(omega*u + alpha*u^2) + (k - 3)*spacing   (chips)

``kappa`` is the code-to-carrier ratio in chips per carrier turn (register
``KAPPA``, 1/1540 for the L1 band), and ``spacing`` the tap spacing (register
``TAP_SPACING``). Tap 3 is the prompt tap.

Reference epoch and state advance
---------------------------------

The state refers to epoch ``n_ref`` of the channel's epoch count. The oldest
epoch of the window that an iteration reads is ``n_old = epoch_num - 64``
(16 bits, wrapping), where ``epoch_num`` counts the epochs committed since the
channel's window was last cleared. Before its lane phase the iteration moves
the state to ``n_old``. With ``dn = (n_old - n_ref) mod 2^16``:

* ``dn = 0``: no change.
* ``1 <= dn <= 255``:

  .. code-block:: text

     E     = (omega << 8)*dn + alpha*dn*dn          (2^-40 turn, exact)
     phi   = (phi + (E >> 8)) mod 2^32
     omega = sat32(omega + ((2*alpha*dn) >> 8))
     tau   = sat32(tau + ((E*kappa_reg) >> 42))
     n_ref = n_old

* ``dn >= 256``: ``n_ref = n_old``, the other fields are kept and the
  record's ``stale`` flag is set, because a prediction that far ahead would
  be worthless. Software should then write a fresh state.

``dn`` is a 16-bit difference, so a state that has gone 65,536 epochs (65.5 s)
or more without an iteration is judged by its distance modulo 2^16. When that
remainder is below 256, the state is advanced by the remainder and not flagged
stale. Software writes a fresh state for a channel that it has left out that
long.

The advanced state is the one that the lane phase uses and that the step is
added to.

Epoch generator
---------------

For window epoch ``u`` of the advanced state:

.. code-block:: text

   E(u)         = (omega << 8)*u + alpha*u*u        (signed, exact, 48 bits suffice)
   phase40(u)   = ((phi << 8) + E(u)) mod 2^40
   phase_index  = phase40(u) >> 30                  (10 bits)
   code_off(u)  = (E(u)*kappa_reg) >> 42           (Q8.24 chips)

The RTL may step ``phase40`` and ``E`` from one epoch to the next, since
``E(u+1) - E(u) = (omega << 8) + alpha*(2u + 1)`` is exact.

``kappa_reg`` is the 16-bit ``KAPPA`` register, chips per turn times 2^26
(43577 for 1/1540).

Cosine and sine come from a 1024-entry table of the phase index:

.. code-block:: text

   COS[i] = floor(16384*cos(2*pi*(i + 0.5)/1024) + 0.5)
   SIN[i] = floor(16384*sin(2*pi*(i + 0.5)/1024) + 0.5)

The half-step offset makes the table symmetric, so a quarter-wave ROM of 256
magnitudes serves both. ``rtl/trig_rom.sv`` is generated from this formula by
``model/gen_trig_rom.py``.

Replica lane
------------

For each stored correlation ``(I, Q)`` of epoch ``u`` and tap ``k``:

.. code-block:: text

   code  = tau + code_off(u) + (k - 3)*spacing_reg*2^18        (Q8.24)
   pos   = code + 2*2^24
   if 0 <= pos < 4*2^24:
       index = pos >> 18            (8 bits, shape table address)
       frac  = (pos >> 10) & 255
       R, S  = shape word at index  (R bits 15:0, S bits 31:16)
   else:
       frac = R = S = 0             (outside the table, the correlation is zero)
   h     = sat16(R + ((S*frac) >> 8))

   c, s  = COS[phase_index(u)], SIN[phase_index(u)]
   y_re  = sat16((I*c + Q*s) >> 14)        (derotation by exp(-j*theta))
   y_im  = sat16((Q*c - I*s) >> 14)

   q     = sat16((amp*h) >> 14)            (model correlation)
   g     = sat16((amp*S) >> 8)             (d model / d code delay, per chip)
   p     = sat16((q*25736) >> 14)          (d model / d phase, per quarter turn)
   r_re  = sat16(y_re - q)
   r_im  = y_im

``25736`` is pi/2 in Q1.14. The table covers code offsets from -2 to +2 chips
in 256 steps.

Jacobian and normal equations
-----------------------------

The solver's parameter order is amplitude first, then code delay, phase,
frequency and frequency rate. Amplitude goes first because its pivot does not
depend on the amplitude, so a channel whose amplitude has fallen to zero can
still solve for it (see `Pivot floor`_). The Jacobian row of one correlation,
real and imaginary parts, is:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Solver unit
     - Real part
     - Imaginary part
   * - ``A`` amplitude
     - 2^14 correlator units
     - ``h``
     - 0
   * - ``T`` code delay
     - chip
     - ``g``
     - 0
   * - ``P`` phase
     - quarter turn
     - 0
     - ``p``
   * - ``W`` frequency
     - quarter turn per window (64 epochs)
     - 0
     - ``p*u/64``
   * - ``F`` frequency rate
     - quarter turn per window squared
     - 0
     - ``p*u*u/4096``

The derivative of the code delay with respect to frequency through ``kappa``
is left out of the Jacobian (the model itself keeps it). It is about 1/1500
of the phase derivative, below the 16-bit resolution of the entries, and its
omission changes only the rate of convergence, not the point that the
iteration converges to, because that point is where the right-hand side is
zero.

In the derotated frame the code parameters (``A``, ``T``) act on the real
part and the carrier parameters (``P``, ``W``, ``F``) on the imaginary part,
so the six matrix entries that couple the two groups are zero.

The carrier entries differ only by powers of the epoch index, which is the
same for the eight correlations of an epoch. The lanes therefore deliver
only ``p*p`` and ``p*r_im`` for the carrier group, the accumulator sums them
over the epoch, and the epoch sums are weighted by ``u``, ``u^2``, ``u^3``
and ``u^4`` once per epoch. This takes 18 multipliers out of the lanes. The
weighting is exact and truncated once per epoch. For window epoch ``u``:

.. code-block:: text

   Spp(u) = sum over the epoch's 8 taps of p*p          (unsigned, <= 2^33)
   Spr(u) = sum over the epoch's 8 taps of p*r_im       (signed, |.| <= 2^33)

and over the whole window:

.. code-block:: text

   M_AA = sum h*h          M_AT = sum h*g          M_TT = sum g*g
   b_A  = sum h*r_re       b_T  = sum g*r_re
   M_PP = sum_u Spp(u)                   b_P = sum_u Spr(u)
   M_PW = sum_u (Spp(u)*u) >> 6          b_W = sum_u (Spr(u)*u) >> 6
   M_PF = sum_u (Spp(u)*u^2) >> 12       b_F = sum_u (Spr(u)*u^2) >> 12
   M_WF = sum_u (Spp(u)*u^3) >> 18
   M_FF = sum_u (Spp(u)*u^4) >> 24
   M_WW = M_PF

The frequency entry of a correlation is ``p*u/64`` and the rate entry
``p*u^2/4096``, so these are the Gram sums of the Jacobian with the epoch's
truncation applied once. ``M_WW`` and ``M_PF`` are the same sum, and the
accumulator holds thirteen 48-bit sums. Integer addition is exact, so the
order in which lanes deliver products does not matter. No product exceeds
2^30 in magnitude and no sum exceeds 2^40, well within 48 bits.

Solver
------

The solver works on 32-bit words in Q8.24. It first scales the matrix so that
its diagonal lies in [1, 4), factors it as L*D*L^T, and solves.

Scaling (``i``, ``j`` over the five parameters, the coupling entries zero):

.. code-block:: text

   e[i]      = (msb(M_ii) - 24) >> 1      if M_ii > 0, else 0
   Ms[i][j]  = sat32(shift(M_ij, e[i] + e[j]))
   bs[i]     = shift(b_i, e[i])                       (exact)
   if every bs[i] = 0: all steps are zero, no pivot is examined, ill = 0 and
                       the iteration has converged
   eb        = msb(max |bs[i]|) - 16
   bb[i]     = sat32(shift(bs[i], eb))

Factorisation, for ``j = 0 .. 4``:

.. code-block:: text

   for i = j .. 4:
       W[i][j] = sat32(Ms[i][j] - sum_{k<j} ((W[i][k]*L[j][k]) >> 24))
   D[j] = W[j][j]
   if D[j] < 2^14: pivot j fails, stop
   n[j] = msb(D[j]);  d = shift(D[j], n[j] - 15)       (16 bits, 2^15 <= d < 2^16)
   r[j] = floor(2^31 / d)                               (17 bits)
   for i = j+1 .. 4:
       L[i][j] = mulr(W[i][j], j)

   mulr(v, j) = sat32((v*r[j]) >> (n[j] - 8))

The sum inside ``W`` is exact (a 48-bit accumulator holds it) and saturated
once. ``2^14`` is the pivot floor, 2^-10 of the scaled diagonal.

Substitution, when no pivot failed:

.. code-block:: text

   z[i] = sat32(bb[i] - sum_{k<i} ((L[i][k]*z[k]) >> 24))      i = 0 .. 4
   y[i] = mulr(z[i], i)
   x[i] = sat32(y[i] - sum_{k>i} ((L[k][i]*x[k]) >> 24))       i = 4 .. 0

Pivot floor
~~~~~~~~~~~

* Pivot 0 (amplitude) fails: ``x`` is all zero.
* Pivot ``j >= 1`` fails: ``x[0] = mulr(bb[0], 0)`` and the other four are
  zero, so the amplitude is still fitted while the code and carrier
  parameters are held.

In both cases the record's ``ill`` flag is set. A channel with zero amplitude
therefore fits its amplitude first, and once that is non-zero the next
iteration fits every parameter again.

Step, limit and convergence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step of parameter ``i`` in state units is

.. code-block:: text

   step[i] = shift(x[i], -(K[i] - 24 + eb - e[i]))      K = (14, 24, 30, 24, 26)

for amplitude, code delay, phase, frequency and rate. ``K`` converts the
solver units into the state's LSBs (for example a quarter turn is 2^30 LSBs
of ``phi``). The step is limited, each parameter alone, to the step limit
register ``LIMIT[i]``, and the iteration has converged when no pivot failed
and every unlimited ``|step[i]| <= LIMIT[i] >> CONV_SHIFT``:

.. code-block:: text

   s[i]  = min(max(step[i], -LIMIT[i]), LIMIT[i])
   amp   = sat16(amp + s[0])
   tau   = sat32(tau + s[1])
   phi   = (phi + s[2]) mod 2^32
   omega = sat32(omega + s[3])
   alpha = sat32(alpha + s[4])
   iter  = (iter + 1) mod 256

Worked example
--------------

``model/trk_model.py`` run on a synthetic window (amplitude 8000, code delay
0.1 chip, phase 0.3 turn, 50 Hz, 40 Hz/s, noise 50 per component) from a
start of amplitude 6000, delay 0, phase 0.25 turn and 48 Hz reaches the
convergence test at its sixth iteration with delay 0.0999 chip, phase 0.3002
turn and 50.00 Hz. ``tests/cases/`` holds such windows with the model's
records.
