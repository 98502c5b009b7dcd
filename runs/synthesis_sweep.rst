Synthesis sweep over LINEAR_TAPS
================================

Both levels were synthesized at every allowed ``LINEAR_TAPS`` (L), each from
a private copy of the RTL in which only the package's value was changed. The
recipe is the implementation's: generic synthesis without ABC and without an
adder map, flops from the LVT library, then ABC with its delay script at
964.5 ps on the SS libraries of LVT, RVT and SLVT. The counts are standard
cells, so the top's count leaves out the slices and the SRAMs, and the block
count is four slices and the top.

===========  ===========  ===========  ================  ==========  =========  =========  ===========
LINEAR_TAPS  slice cells  slice flops  slice area (um2)  slice SLVT  top cells  top flops  block cells
===========  ===========  ===========  ================  ==========  =========  =========  ===========
3            49,968       3,005        6,229             23%         13,757     2,908      213,629
4            54,304       3,272        6,787             26%         14,680     3,039      231,896
5            57,426       3,551        7,188             23%         15,413     3,188      245,117
6            57,955       3,682        7,262             26%         15,721     3,264      247,541
7            56,179       3,799        7,092             25%         16,380     3,348      241,096
===========  ===========  ===========  ================  ==========  =========  =========  ===========

At every L the slice is about twice the estimate of 28,000 cells, and the
block is near twice the estimate of 126,000. L = 3 comes nearest to both
(49,968 cells a slice, 213,629 for the block). The count is high because each
full adder of the products and the carry-save trees maps to two XOR-type
cells and a majority cell, and because the flops have only an inverted
output, so a register that feeds another register directly needs an
inverter. At L = 5 the slice has 15,937 XOR and XNOR cells, 5,449 majority
cells and 4,462 inverters. The count does not rise steadily with L, because
the coefficient width falls from 11 bits at L = 6 to 10 bits at L = 7.

.. code-block:: text

   Chip area for module '\eq_slice': 7187.706720
     of which used for sequential elements: 1035.471600 (14.41%)
   3549  DFFHQNx1_ASAP7_75t_L
      2  DFFLQNx1_ASAP7_75t_L

The synthesized slice stays under 1.5 times the cell count set for sign-off
(56,000) at every L. Placement adds repair buffers (11,334 at L = 3, see the
slice placement record), so the placed count is higher.

The top's counts are from the RTL after the change that loads E2 on the
slices' ``grad_valid``, and the slice's from the RTL before it. The slice's
count at L = 3 in the main build, which reads the later RTL, is the same
49,968. Only this recipe was counted, and the effect of the adder map or of
ABC's area script on the count was not measured.
