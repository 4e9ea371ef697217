Placed run r4: a change that made placed timing worse
=====================================================

Run ``r4`` took commit 4f85c2e, which adds two changes to run r3's RTL:
the refiner takes an entry only after it has been offered for a cycle, so
that the x product starts from registered operands (8f37aab), and the
refiner registers the picked block row a stage earlier, keeps a one-hot copy
of the vertical step count in each lane and splits each column's accumulator
read select into two flops (b2ca59e). The unplaced estimates for b2ca59e had
improved each of its target groups.

::

    detailed place report_wns   wns max -92.05
    detailed place report_tns   tns max -26519.55

====================================  ==========  ==========
Group (worst slack, ps)               Run r3      Run r4
====================================  ==========  ==========
u_sched -> u_refine.m_lo, m_hi        -73.4       met
m2_read -> acc, row_top               -47.3       -92.0
prod -> hrow_q                        -56.2       -80.1
e_sy -> ylast6                        -21.1       -73.6
u_refill.tag_rd -> u_wbank.write_*    met         -73.2
Failing endpoints                     507         763
====================================  ==========  ==========

The intake change did what it was meant to do: the scheduler's entry select
no longer appears. The accumulator read, which b2ca59e was meant to shorten,
became the worst group, and paths it did not touch (the refill tag into the
bank write register) moved too, so the placement of the refiner spread
differently. One run does not separate the two effects, but the change did
not pay for its 2% of refiner area, so b2ca59e was reverted (a3ab8d7) and
8f37aab kept. The RTL at a3ab8d7 has not been placed: its timing is expected
to lie near run r3 without the intake group, which is an estimate and not a
measurement.
