Flow checks on faulty inputs
============================

Every check that CI adds to the flow (flow/ci_checks.tcl and
scripts/check_floorplan.py) was run once on an input with a deliberate fault,
to see it fail. The faulty inputs were copies of a placed database of a
stand-in netlist with the block's ports and macros, or copies of the
constraints and flow settings, all outside the repository. The stand-in's
lane 1 likelihood table has a channel of only 19.57 um, which the floorplan
check reports in every run below.

================================================ =================================================================
fault                                            what failed
================================================ =================================================================
``res_order`` left out of the output delays      ``check_setup: Warning: There are 32 unconstrained endpoints.``
``set_false_path -from [get_ports trk_spare]``   ``func.sdc: [WARNING STA-0366] port 'trk_spare' not found.``
lane 0 likelihood table moved onto the lane 1    ``u_lane0\/u_lr_table\/u_ram overlaps u_lane1\/u_lr_table\/u_ram``,
table and mirrored                               ``check_placement: [WARNING DPL-0005] Overlap check failed (249).``,
                                                 ``is MY, R0 expected``, ``not at its place``,
                                                 ``266 signal pins off the M4 tracks``,
                                                 ``2003 cells lie in the halo``, ``327 rows enter the halo``,
                                                 ``287 cells in a slot narrower than 14.0 um``,
                                                 ``a channel of 5.02 um at its pin edge``
``u_buf_b`` unfixed and moved 1.01 um west       ``lies outside the core``, ``is off the site grid``,
                                                 ``is not fixed``, ``Site aligned check failed (1)``
supply straps and vias over ``u_buf_a`` removed  ``check_power_grid VDD: PSM-0069``
``res_valid`` placed on the west edge            ``port res_valid on the west edge, east expected``,
                                                 ``lies outside its span beside the macros``
``trk_last`` placed on M6                        ``port trk_last on M6``
a ``VDD`` pin added on M8                        ``supply pins of VDD on ['M8', 'M9'], M9 expected``
an unconnected ``DFFHQNx1`` added                ``1 registers without scan``, and ``check_setup`` reports its
                                                 unclocked pin
one ``clk`` register swapped with one ``hclk``   ``chain 0 holds registers of ['clk', 'hclk'], clk alone expected``
register between chains 0 and 15
a synchronizer's first stage moved to the end    ``chain 2 ends on u_table_port/u_halt_sync/first$_DFF_P_``,
of chain 2                                       ``which samples the other clock``
lane 0 cells moved into the link band            ``region link at 149.9%, 60% at most``
the placed database given as the floorplan       ``utilization 56.8% at the floorplan, 53% expected``
core sized at 1.6 wide to 1 tall                 ``core aspect 1.597, 1.25 expected``
``MAX_ROUTING_LAYER = M9`` in flow/config.mk     ``routing layers M2 to M9, M2 to M7 expected``
================================================ =================================================================

The tracing of chains first stopped at the port buffers that ``buffer_ports``
adds (``chain 0 does not reach scan_out[0]`` on the real placement), and now
follows buffers and inverters.
