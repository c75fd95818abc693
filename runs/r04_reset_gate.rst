.. ============================================================================
.. r04_reset_gate.rst  AXI ready gated by core_rst_n, port buffers
.. ============================================================================

==================================================
Run r04: Ready Gated by core_rst_n, Port Buffers
==================================================

1 Run
=====

The testbench run ``+test=reset_write`` found the AXI slave accepting a write 13 to
49 ns after ``core_rst_n`` fell, against section 3.1 of the Platte-SAE Interface
Specification. The slave's ready outputs and its handshake are now gated with the raw
``core_rst_n`` as well as ``axi_rst_n``, after which all nine testbench runs pass. Both
runs below start from the same synthesized netlist at ``FARROW_ORDER`` 2 and go
through placement.

2 Tool output and diagnosis
===========================

``signoff --early`` first failed its sdc check, since ``core_rst_n`` now reaches
outputs and had no input budget:

.. code-block:: text

   FAIL  sdc          23 of 25 items passed, 96 s
           fail input_delay/func: core_rst_n: no [[timing.port]] gives input_ns

Given the 7.0 ns of the AXI inputs, the path from its south pin to the north ready
pins missed by 0.954 ns. It was then given 3.0 ns, as from the chip's reset
synchronizer on ``core_clk`` (r04a), and the worst ``axi_clk`` path became
``axi_rst_n`` to ``s_axi_arready``, still 0.125 ns short:

.. code-block:: text

       7.00    7.00 ^ input external delay
       0.57    7.57 ^ axi_rst_n (in)
       0.23    7.80 v u_axi_slave/_267_/Y (sg13g2_nand2_2)
       1.81    9.61 ^ u_axi_slave/_271_/Y (sg13g2_nor3_2)
       0.38    9.99 ^ s_axi_arready (out)

The nor3 drove the pin's wire across the core with a 2.4 ns slew, because no port had
its own buffer. ``buffer_ports`` now runs before the electrical repair (r04b):

.. code-block:: text

   [INFO RSZ-0027] Inserted 141 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 177 sg13g2_buf_1 output buffers.

3 Figures
=========

The figures before and after the port buffers are compared below, setup at the slow
corner and hold at the fast corner with ideal clocks.

==================  ==========  ==========
Figure              r04a        r04b
==================  ==========  ==========
Placed cells        58,236      58,555
Cell area (um2)     869,887     872,282
Utilization         54.6%       54.6%
core_clk setup      +0.008 ns   +0.008 ns
axi_clk setup       -0.125 ns   +0.142 ns
lane_clk setup      +2.78 ns    +2.41 ns
Worst hold          +0.053 ns   +0.053 ns
==================  ==========  ==========

The lane inputs lost 0.37 ns to their new input buffers and keep 2.4 ns. Nothing was
run beyond placement. The crossings check, which will judge the raw ``core_rst_n``
reaching the slave's handshake flops, needs the final netlist and was not run.
