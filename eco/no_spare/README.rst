A change that the spares cannot take
====================================

This patch adds a 16-bit count of FFT transfers in the reserved bits 127 to
112 of the FFT context. It is never applied. It shows that the ECO stage stops
before it writes a database when the spares near the new logic are too few.

The change derives to 16 changed port bits, 16 new registers and 65 gates,
which synthesis maps onto 87 spare cells. Each cluster holds two spare flops,
and only two clusters lie within the 30 um reach of the counter's aims, so
the run stops. On release 1.2 (run 20) the stage wrote no ``final/`` folder::

   16 endpoints changed, 16 new registers, 65 gates, 5 anchors, 0 endpoints removed
   ECO STOP: no free INV spare within 30.0 um of (144.6, 233.6) um for patch cell _078_ (INVx2_ASAP7_75t_L), the nearest free one 38.3 um away. The patch needs 22 INV cells; 6 of the 120 such spares lie within reach of this one.
   ECO STOP: by function, cells the patch needs and spares within reach of their first aims:
   ECO STOP:   AOI21    needs  11, spares within reach   4
   ECO STOP:   INV      needs  22, spares within reach   9
   ECO STOP:   NAND2    needs  18, spares within reach   6
   ECO STOP:   NOR2     needs  13, spares within reach   9
   ECO STOP:   OAI21    needs   6, spares within reach   4
   ECO STOP:   SDFH     needs  16, spares within reach   4
   ECO STOP:   XOR2     needs   1, spares within reach   2
   no database written: the spares cannot take the patch

The cells are taken nearest the fixed pins first, so the inverters ran out
before the flops did.
