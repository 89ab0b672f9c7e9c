function-03: decode rates by content, read latency and answer order
===================================================================

The figures of this record were measured on the block's RTL with a memory
model and frame content that the repository's benches do not offer. Those
benches are not in the repository, and the figures were not reproduced in
it. Run ``function-02`` measured the workload's own content, about 2 beats a
unit, in AR order and beat by beat with the repository's testbench.

Input
-----

* ``LANES`` = 2 and the workload: 300 back-to-back 16x16 blocks at random
  positions of one frame buffer, every header a hit, ``axi_arready`` and
  ``fetch_rsp_ready`` always 1. The rate counts 64 samples a unit for blocks
  9 to 300, over the ``DIV2`` cycles from the last beat of block 8 to the
  last beat of block 300, the window of the workload run.
* Every payload read is due L ``CLK`` cycles after its AR. Memory answers the
  due reads in AR order; beat by beat, a random due read for each R beat (as
  the testbench's memory model does under ``axi_shuffle``); or by whole
  bursts, a random due read each time the R channel is free, with all its
  beats back to back.
* Content: units of 2 beats; units of exactly 3 beats (257 to 384 bits);
  smooth content of 3.1 beats a unit on average (units of 2 to 4 beats, 28%
  of them 4 beats); units of exactly 4 beats (512 bits).

Workload
--------

Samples a ``DIV2`` cycle, lowest to highest over 10 to 45 draws of block
positions:

=================  ==============  ==============  ==============  ==============  ==============  ==============
Content            AR, L 32        AR, L 40        Beat, L 24      Beat, L 32      Bursts, L 24    Bursts, L 32
=================  ==============  ==============  ==============  ==============  ==============  ==============
2 beats a unit     31.06 to 31.65  30.93 to 31.54  31.09 to 31.55  30.91 to 31.45  30.96 to 31.58  31.04 to 31.61
3 beats a unit     31.15 to 31.47  30.87 to 31.40  30.65 to 31.22  29.91 to 30.78  30.92 to 31.38  30.26 to 31.01
smooth, 3.1 beats  30.94 to 31.61  30.32 to 31.29  30.62 to 31.07  29.31 to 30.62  30.47 to 31.40  29.76 to 30.65
4 beats a unit     30.79 to 31.57  30.35 to 31.15  27.31 to 28.37  26.80 to 27.72  27.59 to 28.66  26.81 to 27.79
=================  ==============  ==============  ==============  ==============  ==============  ==============

* In AR order, 32 cycles hold the goal of 30.4 on every content. At 40 one
  draw in 45 of the smooth content gave 30.32 and one in 30 of units of 4
  beats gave 30.35.
* In any other order at 32 cycles many draws fall below the goal: six of ten
  beat by beat on units of 3 beats, and 27 of 30 beat by beat and 25 of 30
  by whole bursts on the smooth content. At 24 cycles the goal holds on
  content of up to about 3 beats a unit.
* Units of 4 beats miss the goal in any other order at every latency
  measured: 28.13 to 29.50 beat by beat and 27.85 to 29.09 by whole bursts
  already at 16 cycles.

Back-to-back fetches against the formula
----------------------------------------

At three lanes (``rate_tb``'s mixes):

* units of 3 beats, reads due 5 to 8 cycles after AR, beat by beat: 16x2
  blocks 29.90 to 31.43 over ten draws, 6.6% below the formula of 32.0 at
  worst;
* smooth content, reads due 8 cycles after AR, by whole bursts: 16x2 blocks
  29.31 to 30.40, 8.4% below the formula;
* 16x23 blocks kept the formula in every case.
