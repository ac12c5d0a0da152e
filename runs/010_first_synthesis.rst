==========================================
010 First synthesis and the choice of TAGS
==========================================

1 Run
=====

Every level was synthesised at the slow corner with the LVT, RVT and SLVT
cells mixed, registers kept and the partitions as black boxes at the top
(``make synth-LEVEL``). The copy engine was synthesised twice, once with
``TAGS`` at 256 and once at 128, the two ends of the accepted range.

2 Figures
=========

The cell counts below include buffers and ties. The unit's total counts the
bank group four times.

=================== =========== ===========
Level               TAGS = 256  TAGS = 128
=================== =========== ===========
bank group          26,058      26,058
copy engine         25,595      25,066
top                 19,021      19,021
unit                148,848     148,319
=================== =========== ===========

Both totals lie about 25% over the specification's estimate of 119,000 cells,
and 128 comes 529 cells nearer, so ``TAGS`` is 128. The copy rate then holds up
to 128 cycles of fabric latency, which the specification accepts for that
value. Much of the excess is inverters behind the flops, which the kit gives
only with an inverted output, and port buffers on the copy engine's 2,528
crossing bits.

Each netlist was proved equal to its RTL (``make eq-LEVEL``, 7 to 12 s). The
SLVT share was 9.1% (bank group), 2.1% (copy engine) and 6.3% (top), against
25%.

3 Later counts
==============

The RTL changes that followed placement run 005 (commit 04c5ab6) gave 28,133,
25,896 and 19,315 cells, 157,743 for the unit, with SLVT shares of 10.1%, 4.8%
and 1.3% (run 006's netlists). Nothing was added to reach a size.
