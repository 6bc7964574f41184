Top global route, run 3
=======================

The review of the floorplan with the distributor in the east region (design
review L1) proposed to stand the 261 issue registers (``g_bus`` and
``ins_``) in the spine's centre, so that no bus wire runs more than about
300 um. We tried that first, with the early clock of the bus registers
taken out.

Issue registers in the spine's centre
-------------------------------------

Placement met timing for the first time in the routable floorplan, and the
tree kept it::

  place   worst slack max 75.7
  cts     setup WNS slow: 48.6

Global route then failed after repair::

  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
    up to 225% near (611.0, 144.8) um.
  [ERROR GRT-0232] Routing congestion too high.

The overflow sat at the spine's mouth, where the east region begins. Over a
partition the top has only M7, which runs north to south, so every wire
between the east region and the rest of the die enters through the spine
or the north and south margins, each about 12 um tall. With the registers
in the centre, the selects from the window to the registers and the bus
from the registers to the east partitions crossed the spine's east half
together, 522 wires, beside the input stage's 262 wires to the window. The
router counts about 460 horizontal tracks in the spine.

Issue registers at the spine's east end
---------------------------------------

The registers now stand in a region east of the last partition's bus pin
(x 584 to 616 um), so the selects stay short and the bus runs west only.
The input stage has a region in the south margin, and the ``s_axis`` pins
sit on the lowest 52 um of the west edge, so its wires enter the east
region from below. The global route has no overflow.

Setup read -374.9 ps after the global route's repair. The worst path ran
from the window's slot valid bits to the input stage's clock gate, through
a string of small buffers that the last slew repair had put on the wire::

  load_slew19918/Y (BUFx2_ASAP7_75t_R)   77.1 1714.0
  load_slew15622/Y (BUFx2_ASAP7_75t_L)   69.1 1783.0
  load_slew20327/Y (BUFx5_ASAP7_75t_R)   87.1 1870.1
  ...
  u_input_stage.u_skid_gate.u_icg/ENA   2080.4 arrival    -374.9 slack

The setup repair had reached -0.8 ps before that slew repair. A second
setup repair, and a hold repair after it, now follow the slew repair.

.. list-table::
   :header-rows: 1

   * - Flow (slow corner)
     - Placement WNS (ps)
     - Global route WNS (ps)
     - Hold WNS fast (ps)
     - Overflow
   * - registers in the spine's centre
     - +75.7
     - not reached
     - 
     - 5,053 after repair
   * - registers at the east end, input stage in the south margin
     - -38.4
     - -374.9
     - +10.0
     - 0
   * - with a second setup repair after the slew repair (8890c98)
     - -38.4
     - +26.3
     - +10.0
     - 0

The placement figure of the last two rows is before the tree and repair.
The same floorplan then routed in detail without a marker (run
``top_route_2``).
