.. ===========================================================================
.. make_rules.rst
.. Two make rules of 1.1 that followed file dates
.. ===========================================================================

================================================
Make rules that followed file dates, and the fix
================================================

Release 1.1 left two make rules that chose their inputs by file date.
Both now follow content or name their inputs (commit ae80222). Each was
run once before and after the change on the case it guards against, in
a scratch folder with the rules of commit 65ebfe9 and of ae80222.

1. The ECO's constraints
========================

The ECO writes ``6_1_fill.sdc`` as a copy that keeps the date of the
flow's ``6_final.sdc``, and a rule copied it to the ECO's
``6_final.sdc`` only when it was newer. The case is a second ECO whose
constraints are older by date than the first ECO's copy. The scratch
folder held the first copy (``set_load 10``, dated 21 December) and the
second ECO's constraints (``set_load 12``, dated 20 December).

=================  ===================================================
Rule               ``6_final.sdc`` after make
=================  ===================================================
1.1 (dates)        ``set_load 10 [all_outputs] ;# ECO run 1``, stale
Now (content)      ``set_load 12 [all_outputs] ;# ECO run 2``
=================  ===================================================

The rule now runs every time, compares the two files and copies only
when they differ, so the copy's date changes only with its content and
the views' hash sees the new content.

2. The checks' databases
========================

``make checks`` took each level's newest stage database by date. The
case is a stage that reran after the final database was written. The
scratch results held ``6_final.odb`` dated 20 December and
``3_place.odb`` dated 21 December.

=================  ===================================================
Checks             Database that ``make -n slvt-share`` names
=================  ===================================================
1.1 (newest)       ``3_place.odb`` for both levels
Now (by name)      the lane's ``6_final.odb`` and the top ECO's ``6_final.odb``
=================  ===================================================

A missing final database now fails the check, which names it. An earlier
stage can still be checked by naming its database on the command line,
as ``make signoff`` does for the final ones.
