Channel count (r00)
===================

The first synthesis of the whole RTL, at the slow corner with the registers
kept by name, counted the cells at both channel counts that the statement of
work accepts.

=========  ========  =========  ==========================
CHANNELS   cells     registers  area with macros
=========  ========  =========  ==========================
4          40,536    6,513      2.388 mm2 (8 macros)
3          32,037    5,506      2.023 mm2 (7 macros)
=========  ========  =========  ==========================

Four channels lie 3,536 cells from the planned 37,000 and three channels
4,963, so ``CHANNELS`` is 4, with eight macros. The count moved as the RTL's
timing fixes went in: 40,685 after the control units' last changes, and
39,059 at commit f07735f, whose synthesis sizes the frozen outline.
