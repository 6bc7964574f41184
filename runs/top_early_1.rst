Top early sign-off, run 1
=========================

The early sign-off ran on the placed DEF of top placement run 2, with the
function and shift constraints as two modes and the partition's placed views
and the PLL's views as macros. The first tries failed in two ways, which the
constraints now avoid:

* A port had a delay in a mode whose limits give it no budget (the scan ports
  in function mode, the stream and AXI4-Lite ports in shift mode), or had no
  delay at all. Such ports now take the clock of their registers in that mode,
  a delay of 0 and a bound of one core cycle by set_max_delay.
* An input delay on the PLL's lock pin was refused as an inner pin. Lock is now
  bounded by set_max_delay alone, since the PLL's view has no arc for it.

::

  PASS  constrained  19 of 19 items passed, 197 s
          note: timed by set_max_delay alone, with no port budget: axi_rst_n, sys_rst_n
  PASS  exceptions   3 of 3 items passed, 197 s
  PASS  sdc          23 of 23 items passed, 197 s
  figures: timed_endpoints=30390 exceptions=26 excepted_endpoints=2049 max_delays_ns=1.176
  SIGNOFF PARTIAL fathom_smb_early (not signed off): 5 passed

The early run judges no slack, and the configuration was a copy of the top's
with the modes and macros added, since those lines are not yet in the top's own
configuration.
