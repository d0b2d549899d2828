Half ranges at the foot of the normal range (run scene-tiny-1)
==============================================================

Scene setup flags a half range h as tiny when its exponent, taken before
rounding, is below the normal range (``tiny`` in ``scene_setup``), and then
gives the axis a scale of +0. No bench case reached that test: the case of
run arith that was meant to give a tiny half range has a maximum of 2e-38,
which the halving rule flushes to +0, so its h is zero and ``zero`` decides
it. A fault that moves the test from exponent 0 to exponent 1 (line 470 of
``rtl/scene_setup.sv``, ``exponent == 10'd1``) passed every bench run.

New case
--------

Commit f395b73 adds one build to run arith, both axes from cancellation
(Buru-TLAS interface specification, Morton code):

- x: bounds 2^-125 and 1.5 * 2^-125, halved to 2^-126 and 1.5 * 2^-126, so
  h = 2^-127 before rounding. It is tiny, and the scale is +0.
- y: bounds 2^-124 and 1.5 * 2^-124, so h = 2^-126, the least normal
  number. 128 / h overflows, and the scale is +infinity.
- z: bounds -1 and 1.

The build carries 40 random records and the plain directed boxes, so that
leaves fall on both sides of the origin. The reference model gets the same
two axes as a unit test (``test_half_range_at_the_foot_of_the_normal_range``).

What was run
------------

On 2026-12-26, from commit d1f9df6 with the new case applied:

- ``signoff run signoff/buru_tlas.toml --only lock,design,bench,coverage,mutants``
  on the unchanged RTL: all five checks pass. Bench 16 of 16 items (4.1 s
  of simulation), coverage 990 of 990 lines and 483 of 483 branches, mutants
  29 of 30 and 19 of 20 control (bars 26 and 14), with the same two
  survivors as run config-crossing-1 (``fp32_mul.sv:251`` and
  ``scene_setup.sv:449``).
- ``signoff run signoff/buru_tlas.toml --only design,bench`` in a clone whose
  ``scene_setup.sv`` line 470 reads ``exponent == 10'd1``, with the new
  case: bench fails on run arith with 13 errors, the first::

    ERROR cycle 1521: leaf 0 of build tag eaa5 differs: Morton[15:0] 492c expected 0008;

- The same in a clone with that fault and the bench of commit d1f9df6: bench
  passes 16 of 16 items, so the fault was unseen before the new case.
- ``python3 -m unittest discover -s model``: 34 tests pass. With the model's
  normal test changed to refuse exponent 1, the new unit test fails (scale
  +0 where +infinity is expected).

Not run
-------

The whole sign-off run of the top (run top-signoff-10) ran the bench
before this case; its gate-level simulation (``gatesim``) of the new case,
on the synthesized and the final netlists, has not run. The RTL and the
layout are unchanged.
