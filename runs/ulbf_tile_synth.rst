First synthesis of the tile and the top
=======================================

The first full-size synthesis was run with ``LANES = 4`` to size the outlines and to set
``LANES``. Both levels used the shared ORFS settings (slow corner, ``LVT RVT SLVT``, no
adder map, ``-noabc``, hierarchical with every module kept). The top was synthesized with
the tiles as black boxes, and its figures come from the Yosys statistics.

From the tile's ``synth_stat.txt``::

       42830 5.42E+03 ulbf_tile
        2559  375.304 ulbf_tile_control$ulbf_tile.u_control
        3355  505.809 ulbf_tile_input$ulbf_tile.u_input
       29693 3.43E+03 ulbf_tile_lanes$ulbf_tile.u_lanes
        2411  304.868 ulbf_tile_sum$ulbf_tile.u_sum
        4762  786.358 ulbf_tile_weights$ulbf_tile.u_weights
     Chip area for top module '\ulbf_tile': 5415.945120
       of which used for sequential elements: 1618.671600 (29.89%)

From the top's, with the Booth multipliers of the weight engine::

      117486 2.84E+04 cells
          10 1.38E+04   fakeram_256x128
           2  550.376   fakeregfile_128x64
           8        -   ulbf_tile
       18816 2.23E+03 ulbf_estimate_accumulator$ulbf.u_estimate_accumulator
       13267 1.62E+03   ulbf_givens$ulbf.u_formation.u_givens
       13018 1.69E+03 ulbf_output_stage$ulbf.u_output_stage

Results
-------

=====================  ===========  ===========  ============
Figure                 Planned      ulbf_tile    ulbf (own)
=====================  ===========  ===========  ============
cells                  26,000 and   42,830       117,466
                       17,000
buffers and inverters               7,923
flops                               5,551
clock gates                         45
cell area (um2)                     5,416        14,065
SLVT share                          21.7%
=====================  ===========  ===========  ============

Eight tiles and the top give about 460,000 cells against the 225,000 planned. ``LANES``
can only add lanes, so 4 stays. The lanes are 63% of the tile's area (29,693 cells),
and the tile's area is 1.9 times what the plan's 54.0 by 91.8 um outline can hold at
58%. The top's own cells are 6.9 times the estimate, led by the estimate accumulator, the
Givens engine and the output stage. An earlier top RTL, with array multipliers in the
Givens engine and the weight former, gave 128,603 cells.

The tile outline was recomputed from these figures (see the placement record). In the
first top run the netlist kept the ``LANES`` override on the black-boxed tile instances,
and OpenSTA's reader stopped at it (``STA-0171 ... syntax error``). The top's
configuration now drops the parameter on the tile instances, and the top's synthesis
ends at the netlist, which links only with the tile's abstract.
