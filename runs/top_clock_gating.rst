=====================================================================
Register clock gates at the top
=====================================================================

1 Run
=====

The top was synthesized at three lanes with register-bank clock gating
on, as the lane is. The lane received 603 gates for 4,800 bits, and the top
none.

.. code-block:: text

   Note: [SEQ-011] module partinico_pm: no clock gates: no enable can be taken

2 Diagnosis
===========

Every clear pin of the top is driven by a reset synchronizer whose output
is ``test_mode ? rst_n : sync``. Synthesis keeps an enable as a multiplexer
behind a set or clear that is neither timed nor a reset. The reset pins
carried only a maximum delay, and ``test_mode`` was held by case analysis,
so no clear of the top was timed. Trials that changed one cause at a time
are kept with the tool layer's log excerpts. Only the trial that timed both
reset pins and ``test_mode`` as clocked inputs, with the reset exceptions
removed, gave gates.

3 Fix and result
================

The synthesis step of the top times the reset pins and ``test_mode`` as
clocked inputs. The constraints for layout and sign-off are unchanged
(commit be8e5b4).

=====================  ==========  ===========
Synthesis              Top cells   Clock gates
=====================  ==========  ===========
Before                 42,506      0
After                  37,221      332
=====================  ==========  ===========
