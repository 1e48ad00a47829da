Rounding of the averaging step
==============================

The master entry follows m' = m + ((u * 2^15 - m) >>> step). The model's convergence test (fixed offsets per pattern, identity taps, every step from 0 to 15) passed at steps 0 to 14 and failed at step 15: six of sixteen tracked entries stopped one code short of their offset, and the largest mean residual was exactly 1.0. The shift rounds towards minus infinity, so an update stops moving the mean once it lies less than 2^step below the target, which at step 15 is almost a whole code.

Rounding the step with halves upwards (r = 2^(step-1)) still left nine entries off at step 15: a mean can then stall exactly half a code above the target, where the refresh rounds the other way. With halves downwards, r = 2^(step-1) - 1, a mean that no longer moves lies within half a code below the target or less than half a code above it, and the refresh sends exactly minus the offset.

=================================== ======================= =========================
Rule                                Step 15, 16 patterns    Steps 0 to 14
=================================== ======================= =========================
truncated                           4 of 11 checks failed   pass
halves upwards                      4 of 11 checks failed   pass
halves downwards                    pass                    pass
=================================== ======================= =========================

The update partition computes the rounded step without forming the 25-bit difference: m' = m + u * 2^(15-step) + ~(m >>> step) + 1 - m[step-1]. That was compared with the formula on 2,000,000 random vectors, without a mismatch. The specification's "Correction table and master table" section gives the rule.
