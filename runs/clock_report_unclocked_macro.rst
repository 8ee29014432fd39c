Clock insertion and skew at the port registers and macros, and a bad database
=============================================================================

``make clock-report`` reads the final routed database with its extracted
parasitics and the functional constraints, one corner a session, and writes
``build/figures/clock_slow.txt`` and ``build/figures/clock_fast.txt``. For
each group it gives the late clock arrival at the clock pins (derates
included): the least, the mean, the most and their spread. The groups are the
registers that the core's and the APB's input ports reach through logic alone,
the registers that drive their output ports through logic alone, the 22 clock
pins of the 19 macros, and all registers of each clock. The report judges no
limit, since the sign-off's ``clocks`` check judges the port registers; it
fails where it cannot measure: a missing input, an empty group, a macro count
other than 19, or a clock pin with no finite arrival.

Result on the final database
----------------------------

Layout of the flow at commit eb43955 (RTL of the freeze, the layout of the
second whole sign-off run), script run by hand before its make target
existed, four threads.

.. code-block:: text

   # slow corner; late clock arrivals at clock pins in ps
   group                                        pins      min     mean      max   spread
   clk: registers after input ports              296    323.7    337.3    349.9     26.2
   clk: registers before output ports            823    325.1    331.6    345.2     20.1
   apb_pclk: registers after input ports          47     94.2     95.0     95.5      1.3
   apb_pclk: registers before output ports        35     94.3     95.1     95.5      1.2
   clk: macro clock pins                          22    280.3    318.0    358.9     78.6
   clk: all registers                          17078    319.9    334.1    359.6     39.7
   apb_pclk: all registers                       102     93.6     95.0     98.9      5.3
   macros' mean arrival less the registers' mean (clk): -16.1 ps

   # fast corner
   clk: registers after input ports              296    199.1    207.3    222.8     23.7
   clk: registers before output ports            823    198.7    203.3    222.8     24.1
   apb_pclk: registers after input ports          47     57.1     58.0     58.6      1.5
   apb_pclk: registers before output ports        35     57.1     58.1     58.6      1.5
   clk: macro clock pins                          22    174.7    198.0    223.3     48.5
   clk: all registers                          17078    193.3    205.3    225.3     32.0
   apb_pclk: all registers                       102     54.7     57.5     58.6      3.9
   macros' mean arrival less the registers' mean (clk): -7.4 ps

The macros hang on the register tree: their mean arrival lies 16 ps before the
registers' at the slow corner, and their spread of 79 ps is the spread between
the lane band's macro columns and the queue's. The register groups' spread is
what the port budgets see.

Bad inputs
----------

Two runs of the script on bad inputs, both failing with exit status 1:

- the parasitics file named as ``build/flow/final/missing.spef``:
  ``CLOCK REPORT FAIL: CLOCK_SPEF build/flow/final/missing.spef cannot be read``
- a copy of the final database in which the clock pins of lane 3's two buffer
  macros were disconnected in the layout tool (``[$inst findITerm clk]
  disconnect`` on each macro whose name starts with ``g_lane[3]``, then
  ``write_db``):

  .. code-block:: text

     CLOCK REPORT FAIL: g_lane[3].u_lane.u_buf_hi.u_ram/clk has no finite clock arrival (-INF)
     CLOCK REPORT FAIL: g_lane[3].u_lane.u_buf_lo.u_ram/clk has no finite clock arrival (-INF)
