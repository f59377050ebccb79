Held read word and slow crossing nets
=====================================

Release 1.6 mends the clk registers' read handshake at its cause and brings release 1.5's
routed slice to the mended RTL by an ECO, the held-read step (scripts/held_read_eco.tcl). The
same step routes again the three crossing nets whose loads release 1.5's slice read over the
slew limit.

The fault
---------

Release 1.5 stopped the clk registers from loading ``read_data`` during the clk reset. The
shortest clk reset lasts about 22 ``clk`` cycles (20.7 ns), and the pclk side acts on a view of
the acknowledge and of ``clk_active`` that is two ``pclk`` edges old. With two ``pclk`` periods
longer than that reset, the clk side took the read request, still high, just after its reset and
loaded ``read_data`` again, while the pclk side ended the read on the acknowledge from before the
reset and sampled ``read_data`` within one ``clk`` period of the change.

The bench run test=crossings now sweeps ``rst_n`` (2 ``clk`` cycles) across a counter read at
every ``clk`` cycle over four ``pclk`` periods, at ``pclk`` periods of 10.45, 11.0 and 11.7 ns and
of 20 ``clk`` periods. On the RTL of release 1.5 the run fails in the first sweep, at 22.432 us,
on ``a_read_data_settled``; on the mended RTL all 12 bench runs pass, test=crossings in 12.4 s
(run scripts/run_bench.sh, on a copy of the tree at each RTL).

The mend: the clk side takes a read request only once it has seen the synchronized request low
since its reset (``request_armed``). A request still high when the reset ends is never taken.

ECO on the routed slice
-----------------------

The layout's netlist is release 1.5's: synthesis of rtl/ with release 1.5's
``llc_clk_registers.sv`` (flow/base) gives it byte for byte (md5 9145741e of both). The step
adds the register ``u_clk_registers.request_armed$_DFFE_PP_`` and three gates beside the
synchronizer in the west of the spine (x 36.7 to 41.1 um, y 248.7 to 250.3 um), moves one
pin of the acknowledge's NOR2 and one scan path, and routes 11 nets again; the router moved 26
more (37 nets differ from the routed slice). Equivalence of the edit with the netlist of the
mended RTL, structure and crossings pass at sign-off (run hr-m1, ``--only equiv,crossings,structure``).

Slews
-----

The three slow nets carry ``req_wdata[458]``, ``req_wdata[478]`` and ``req_mask[63]`` from
their pins at the east end of the south edge across the 226 um of bank 7 to the spill register
in the spine. They climbed the 1.26 um strip east of bank 7 in steps between M3, M5 and M7, with
vias at every step. Crossing nets that run up the strip mostly on one layer read 223 to 254 ps
at sign-off, on M3 as on M5 (``net9649``, ``net11216``, ``net950``); the three stepped ones
read 332 to 351.5 ps, already behind the strongest buffers (rel15, read from sign-off's SS
parasitics with the slice's constraints). Their drivers' output
slews are 14 to 16 ps: the wire decides.

Over the east of bank 7 every M7 track between the straps is taken: at y = 120 um all seven
tracks of each gap east of x = 390 um carry a net, and 96 nets with a pin east of x = 385 um
cross the south row there. Moved onto M7, the slow nets push others into steps.

Runs, each an ECO on the routed slice of the development build (equal to rel15's), judged by
``signoff run signoff/slice.toml -D def=... --only electrical`` at SS:

=======  ================================================  ==============================================
run      change                                            loads over 320 ps at sign-off
=======  ================================================  ==============================================
hr-e1    the three nets first, on M6-M7                    5: 321.2 to 366.3 ps (others pushed into steps)
hr-e2    six nets first, on M6-M7                          two of the six stay off M6-M7 (not signed off)
hr-e3    96 east crossing nets first, M7 east of 389 um    detailed route gave up (1,544 violations)
         given 40% less room
hr-m1    the ECO with the three nets on M6-M7              3: 324.4 to 355.2 ps
hr-m2    the ECO with six nets on M6-M7                    4: 336.2 to 359.5 ps
hr-m0    the ECO alone                                     3, as release 1.5: 332.0 to 351.5 ps
hr-e5    the three nets first, on M5-M6                    1: ``rebuffer910/A`` 326.7 ps
hr-e6    five nets first, on M5-M6                         4: up to 353.9 ps
hr-e7    as hr-e5, ``rebuffer910/A``'s net on M3-M4        none; worst ``load_slew11350/A`` 312.1 ps
hr-e8    as hr-e5, ``rebuffer910/A``'s net on M6-M7        none; worst 314.6 ps
hr-d1    the ECO with hr-e7's routes                       1: ``rebuffer841/A`` 320.0 ps
hr-v1    as hr-d1, ``rebuffer841/A``'s net on M3-M4        none; worst ``load_slew17265/A`` 305.4 ps
hr-v2    as hr-v1, ``load_slew11350/A``'s net on M3-M4     none; worst 305.1 ps
=======  ================================================  ==============================================

Runs hr-e1 to hr-e8 reroute the nets alone, on the routed slice; the others run the whole
step and the flow's final step. The held-read step takes hr-v1's routes: the nets of
``rebuffer841/A`` and ``rebuffer910/A`` on M3-M4 and that of ``load_slew11350/A`` on M5-M6.

Result
------

The development build hr-dev ran the step and the spare stage with make, and its layouts equal
hr-v1's and the release builds' byte for byte. In rel17, the release build of commit b2cdbe9,
sign-off reads no pin of the slice with spares over the slew limit (worst ``load_slew17265/A``,
308.7 ps at SS, 298.8 ps at FF), proves the layout equal to the netlist of rtl/, and finds 436
cells added, none moved or resized and 162 nets rerouted against the routed slice. Setup at SS
is +26.7 ps (``rsp_ready``, +28.3 ps in rel15) but for ``jtag_tdo``, hold +5.9 ps. Our slew
check passes on the flow's extraction, and its failing case at 250 ps fails.

.. image:: ../doc/layout/slice_held_read.png
   :width: 500
   :alt: the new register and gates beside the read request's synchronizer, with the nets routed again

Not checked: the step on another placement of the slice, and slews at the east end after any
later change there, where the margin is 11.3 ps at SS.
