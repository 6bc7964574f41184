Top early sign-off, run 2
=========================

The early sign-off ran on the placed DEF of top placement run 3, with the
partition views remade from the current placed partition. It failed in both
modes::

  FAIL  constrained  17 of 19 items passed, 207 s
          fail endpoints/func: 49 endpoints are unconstrained: u_pair1/chain_in_empty[1], u_pair1/chain_in_empty[2], ... and 44 more
          fail endpoints/shift: 49 endpoints are unconstrained: u_pair1/chain_in_empty[1], ... and 44 more

Every chain stage ties bits 1 to 7 of its empty-group count low. The new view
of the partition keeps setup and hold checks on ``chain_in_empty[7:1]`` but
has no arc to ``chain_out_empty[7:1]``, so no path reaches these inputs of the
seven partitions that have a neighbour upstream. The views of run 1 were older
and had been made before the partition's rework.

Both top constraint files now hold ``chain_out_empty[7:1]`` of every partition
at 0 by case analysis, and the flow's own constraint check no longer excuses
those inputs. The run after the fix::

  PASS  exceptions   3 of 3 items passed, 224 s
  PASS  constrained  19 of 19 items passed, 225 s
          note: timed by set_max_delay alone, with no port budget: axi_rst_n, sys_rst_n
  PASS  sdc          23 of 23 items passed, 225 s
  figures: timed_endpoints=29720 exceptions=28 excepted_endpoints=1555 max_delays_ns=1.176
  SIGNOFF PARTIAL fathom_smb (not signed off): 5 passed

The placement with these constraints gives a setup slack of +104.4 ps and a
hold slack of -6.8 ps at the slow corner with ideal clocks. The early run
judges no slack.
