Power at the workload, by unit and by class (run PB1)
=====================================================

Before any change for the new base, we broke down the block's power at the
workload from the sign-off power check's per-instance reports of the two
released layouts: the partition of run SO13 (layout P5) and the ECO'd top
of run SO16 (layout E2). The command reports power at TT on the bench's
``+test=workload`` activity, without glitches. The tables below were
written by ``scripts/power_breakdown.py``, which reads the per-instance
report, the final DEF (a cell that drives a net marked ``USE CLOCK`` and is
not a register counts as clock network) and the level's limits file, and
fails unless its rows add up to the command's ``power_mw``::

   python3 scripts/power_breakdown.py --signoff build/signoff/echo_partition \
       --def build/flow/echo_partition/final.def --limits signoff/echo_partition.limits.toml --title ...
   python3 scripts/power_breakdown.py --signoff build/signoff/cascavel_eco \
       --def build/eco/layout/final.def --limits signoff/cascavel.limits.toml \
       --partition build/signoff/echo_partition --title ...

Fed a report with the three code memories' rows removed, the script stops
with "the rows add to 12.238 mW, the report gives 28.276 mW".

The command adds the specification's memory allowance (2.5 mW for each
256x64, 1.5 mW for the 256x32 and 4 mW for the 256x128) to the memories'
own Liberty power, and counts each partition copy at its own run's figure.
In the tables, every class but leakage is internal and switching power.

Partition, run SO13 (layout P5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =====  =====
class                                  cells  mW   
=====================================  =====  =====
memories                               3      8.15 
clock network                          260    2.86 
registers                              6007   7.84 
combinational logic                    44848  1.45 
hold buffers                           1135   0.06 
leakage                                       0.41 
memory allowance of the specification  3      7.50 
total (sign-off's power_mw)                   28.28
=====================================  =====  =====

==============================  ========  =============  =========  ===================  ============  =======  =====
unit                            memories  clock network  registers  combinational logic  hold buffers  leakage  total
==============================  ========  =============  =========  ===================  ============  =======  =====
g_lane[1]                       2.720     0.001          2.442      0.430                0.000         0.131    5.724
g_lane[2]                       2.716     0.001          2.443      0.428                0.000         0.131    5.720
g_lane[0]                       2.715     0.001          2.423      0.429                0.000         0.131    5.699
(clock tree)                    0.000     2.858          0.000      0.000                0.000         0.000    2.858
(top-level registers and glue)  0.000     0.000          0.461      0.023                0.000         0.001    0.484
(repair)                        0.000     0.000          0.000      0.127                0.000         0.017    0.144
u_timer                         0.000     0.000          0.067      0.005                0.000         0.000    0.071
(hold buffers)                  0.000     0.000          0.000      0.000                0.064         0.000    0.064
(port buffers)                  0.000     0.000          0.000      0.009                0.000         0.000    0.010
==============================  ========  =============  =========  ===================  ============  =======  =====

=============================  =====  =====
register group                 flops  mW   
=============================  =====  =====
g_lane.u_lane.ring             1680   2.447
g_lane.u_lane.shadow           1680   1.929
g_lane.u_lane.doppler          768    1.242
g_lane.u_march.rdata_2         192    0.281
g_lane.u_lane.cosine_nibble_7  180    0.198
g_lane.u_lane.sine_nibble_7    180    0.198
code_rdata                     64     0.078
code_wdata_q                   64     0.076
g_lane.u_lane.sine_high_8      60     0.067
g_lane.u_lane.cosine_high_8    60     0.067
g_lane.u_lane.cosine_6         36     0.056
g_lane.u_lane.sine_6           36     0.054
=============================  =====  =====

Top, revision 2, run SO16 (layout E2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================================  =====  ======
class                                            cells  mW    
===============================================  =====  ======
partitions (4 copies at their own run's figure)         113.10
memories                                         3      8.10  
clock network                                    229    2.16  
registers                                        4436   4.48  
combinational logic                              51277  0.52  
hold buffers                                     2735   0.03  
leakage                                                 0.40  
memory allowance of the specification            3      8.00  
total (sign-off's power_mw)                             136.80
===============================================  =====  ======

==============================  ========  =============  =========  ===================  ============  =======  =====
unit                            memories  clock network  registers  combinational logic  hold buffers  leakage  total
==============================  ========  =============  =========  ===================  ============  =======  =====
u_target_table                  2.707     0.000          0.000      0.002                0.000         0.129    2.838
u_clutter_profile               2.695     0.000          0.000      0.002                0.000         0.129    2.826
u_antenna_table                 2.695     0.000          0.000      0.001                0.000         0.129    2.825
(clock tree)                    0.000     2.159          0.000      0.000                0.000         0.000    2.159
u_clutter_gen                   0.000     0.001          1.110      0.228                0.000         0.004    1.344
(top-level registers and glue)  0.000     0.000          1.035      0.051                0.000         0.000    1.087
u_adder_tree                    0.000     0.000          0.569      0.030                0.000         0.001    0.600
u_param_engine                  0.000     0.000          0.592      0.007                0.000         0.000    0.600
u_core_access                   0.000     0.000          0.388      0.001                0.000         0.001    0.390
u_noise_gen                     0.000     0.001          0.224      0.035                0.000         0.001    0.261
u_profile_bist                  0.000     0.000          0.172      0.000                0.000         0.000    0.172
(repair)                        0.000     0.000          0.000      0.155                0.000         0.004    0.158
u_target_bist                   0.000     0.000          0.108      0.000                0.000         0.000    0.108
u_axi_lite_slave                0.000     0.000          0.070      0.002                0.000         0.000    0.071
u_antenna_bist                  0.000     0.000          0.065      0.000                0.000         0.000    0.065
u_register_file                 0.000     0.000          0.062      0.000                0.000         0.000    0.062
u_bist_control                  0.000     0.000          0.040      0.000                0.000         0.000    0.040
(hold buffers)                  0.000     0.000          0.000      0.000                0.032         0.000    0.033
u_pulse_timer                   0.000     0.000          0.031      0.000                0.000         0.000    0.031
u_access_reset_sync             0.000     0.000          0.005      0.000                0.000         0.000    0.005
(port buffers)                  0.000     0.000          0.000      0.005                0.000         0.000    0.005
u_core_reset_sync               0.000     0.000          0.005      0.000                0.000         0.000    0.005
u_jtag_tap                      0.000     0.000          0.003      0.000                0.000         0.000    0.003
u_axi_reset_sync                0.000     0.000          0.002      0.000                0.000         0.000    0.002
u_axi_clock_mux                 0.000     0.001          0.000      0.000                0.000         0.000    0.001
(ECO)                           0.000     0.000          0.000      0.000                0.000         0.000    0.000
==============================  ========  =============  =========  ===================  ============  =======  =====

============================  =====  =====
register group                flops  mW   
============================  =====  =====
part_code_wdata               256    0.304
part_param_step               128    0.169
code_rdata                    128    0.156
u_profile_bist.rdata_2        128    0.146
u_core_access.profile_buffer  96     0.113
u_adder_tree.input_i          80     0.097
u_adder_tree.input_q          80     0.096
u_target_bist.rdata_2         64     0.081
part_param_phase              64     0.081
u_core_access.code_wdata      64     0.076
part_param_gain               64     0.071
part_param_delay              48     0.060
============================  =====  =====

What the breakdown shows
------------------------

- Of the block's 136.8 mW, 38.0 mW is the specification's memory
  allowance, which no change of ours moves, and 42.7 mW is the memories'
  own Liberty power (2.69 mW of internal power a macro, 15 macros). The
  kit's memory models charge that power on every clock edge, whatever the
  chip enable does. Playback runs for 60% of the workload (``cfg_run``),
  the code memories are read only while it runs, and the top's three
  tables are read during parameter loads and once every 64 cycles. Clock
  gates on the memories, opened by the memory's own chip enable, remove
  the idle edges.
- The shadow sets of the twelve lanes (1,680 flops a partition, 1.93 mW a
  partition and 7.7 mW in the block) are written once a pulse but clocked
  every cycle, and their clock leaves add to the partition's 2.86 mW of
  clock network. The ring and Doppler registers (3.69 mW a partition) move
  every cycle and cannot be gated.
- Hold buffers cost little power (0.06 mW in a partition, 0.03 mW in the
  top), and leakage at TT is 0.4 mW a level, so threshold swaps move power
  little at this corner. Their target is area and cell count.

After: the new base
-------------------

The same script on the new base's sign-off runs: the partition of run
SO20 (layout NP4) and the ECO'd top of run SO22 (layout E4, revision 2
on the new base).

Partition, new base, run SO20 (layout NP4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =====  =====
class                                  cells  mW   
=====================================  =====  =====
memories                               3      4.44 
clock network                          353    2.25 
registers                              6032   5.91 
combinational logic                    46056  1.51 
hold buffers                           1117   0.07 
leakage                                       0.39 
memory allowance of the specification  3      7.50 
total (sign-off's power_mw)                   22.08
=====================================  =====  =====

==============================  ========  =============  =========  ===================  ============  =======  =====
unit                            memories  clock network  registers  combinational logic  hold buffers  leakage  total
==============================  ========  =============  =========  ===================  ============  =======  =====
g_lane[1]                       1.483     0.003          1.802      0.440                0.000         0.131    3.859
g_lane[2]                       1.479     0.003          1.802      0.442                0.000         0.131    3.856
g_lane[0]                       1.479     0.003          1.779      0.442                0.000         0.131    3.834
(clock tree)                    0.000     2.239          0.000      0.000                0.000         0.000    2.239
(top-level registers and glue)  0.000     0.000          0.460      0.023                0.000         0.000    0.483
(repair)                        0.000     0.000          0.000      0.153                0.000         0.001    0.155
u_timer                         0.000     0.000          0.067      0.005                0.000         0.000    0.073
(hold buffers)                  0.000     0.000          0.000      0.000                0.071         0.000    0.071
(port buffers)                  0.000     0.000          0.000      0.008                0.000         0.000    0.008
(spare cells)                   0.000     0.000          0.000      0.000                0.000         0.000    0.000
==============================  ========  =============  =========  ===================  ============  =======  =====

=============================  =====  =====
register group                 flops  mW   
=============================  =====  =====
g_lane.u_lane.ring             1680   2.442
g_lane.u_lane.doppler          768    1.240
g_lane.u_march.rdata_2         192    0.281
g_lane.u_lane.sine_nibble_7    180    0.199
g_lane.u_lane.cosine_nibble_7  180    0.197
code_rdata                     64     0.078
code_wdata_q                   64     0.076
g_lane.u_lane.sine_high_8      60     0.066
g_lane.u_lane.cosine_high_8    60     0.066
g_lane.u_lane.accumulator_q    51     0.052
g_lane.u_lane.accumulator_i    51     0.052
g_lane.u_lane.sine_6           36     0.051
=============================  =====  =====

Top, revision 2 on the new base, run SO22 (layout E4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================================  =====  ======
class                                            cells  mW    
===============================================  =====  ======
partitions (4 copies at their own run's figure)         88.31 
memories                                         3      1.27  
clock network                                    235    1.95  
registers                                        4455   4.16  
combinational logic                              51693  0.51  
hold buffers                                     461    0.00  
leakage                                                 0.39  
memory allowance of the specification            3      8.00  
total (sign-off's power_mw)                             104.60
===============================================  =====  ======

==============================  ========  =============  =========  ===================  ============  =======  =====
unit                            memories  clock network  registers  combinational logic  hold buffers  leakage  total
==============================  ========  =============  =========  ===================  ============  =======  =====
(clock tree)                    0.000     1.948          0.000      0.000                0.000         0.000    1.948
u_clutter_gen                   0.000     0.001          1.115      0.224                0.000         0.003    1.343
(top-level registers and glue)  0.000     0.000          1.034      0.048                0.000         0.000    1.083
u_target_table                  0.550     0.001          0.000      0.002                0.000         0.129    0.682
u_antenna_table                 0.535     0.001          0.000      0.002                0.000         0.129    0.666
u_param_engine                  0.000     0.000          0.592      0.007                0.000         0.000    0.599
u_adder_tree                    0.000     0.000          0.568      0.030                0.000         0.001    0.599
u_clutter_profile               0.189     0.001          0.000      0.002                0.000         0.129    0.320
u_noise_gen                     0.000     0.002          0.225      0.035                0.000         0.000    0.261
u_profile_bist                  0.000     0.000          0.173      0.000                0.000         0.000    0.173
(repair)                        0.000     0.000          0.000      0.152                0.000         0.000    0.153
u_target_bist                   0.000     0.000          0.107      0.000                0.000         0.000    0.108
u_axi_lite_slave                0.000     0.000          0.070      0.002                0.000         0.000    0.072
u_antenna_bist                  0.000     0.000          0.065      0.000                0.000         0.000    0.065
u_core_access                   0.000     0.000          0.060      0.001                0.000         0.000    0.062
u_register_file                 0.000     0.000          0.061      0.000                0.000         0.000    0.061
u_bist_control                  0.000     0.000          0.043      0.000                0.000         0.000    0.043
u_pulse_timer                   0.000     0.000          0.031      0.000                0.000         0.000    0.031
(port buffers)                  0.000     0.000          0.000      0.005                0.000         0.000    0.005
u_core_reset_sync               0.000     0.000          0.005      0.000                0.000         0.000    0.005
u_access_reset_sync             0.000     0.000          0.005      0.000                0.000         0.000    0.005
u_jtag_tap                      0.000     0.000          0.003      0.000                0.000         0.000    0.003
u_axi_reset_sync                0.000     0.000          0.002      0.000                0.000         0.000    0.002
u_axi_clock_mux                 0.000     0.002          0.000      0.000                0.000         0.000    0.002
(spare cells)                   0.000     0.000          0.001      0.000                0.000         0.000    0.001
(ECO)                           0.000     0.000          0.000      0.001                0.000         0.000    0.001
(hold buffers)                  0.000     0.000          0.000      0.000                0.000         0.000    0.000
==============================  ========  =============  =========  ===================  ============  =======  =====

======================  =====  =====
register group          flops  mW   
======================  =====  =====
part_code_wdata         256    0.304
part_param_step         128    0.170
code_rdata              128    0.155
u_profile_bist.rdata_2  128    0.146
u_adder_tree.input_i    80     0.096
u_adder_tree.input_q    80     0.096
part_param_phase        64     0.081
u_target_bist.rdata_2   64     0.081
part_param_gain         64     0.071
part_param_delay        48     0.060
part_code_length        48     0.058
u_adder_tree.pair_q     42     0.051
======================  =====  =====

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - row
     - release 1.1 (SO13, SO16)
     - new base (SO20, SO22)
     - what reduced it
   * - partition: memories' own power
     - 8.15 mW
     - 4.44 mW
     - clock gates on the code memories, opened by their chip enable
   * - partition: registers
     - 7.84 mW
     - 5.91 mW
     - the shadow sets' clock gates
   * - partition: clock network
     - 2.86 mW
     - 2.25 mW
     - the shadow sets' leaves behind their gates
   * - partition: combinational, hold buffers, leakage
     - 1.92 mW
     - 1.97 mW
     - (spare cells, the recovery stage's swaps)
   * - partition copy
     - 28.28 mW
     - 22.08 mW
     -
   * - top: memories' own power
     - 8.10 mW
     - 1.27 mW
     - clock gates on the three tables, read in loads and once every 64 cycles
   * - top: registers
     - 4.48 mW
     - 4.16 mW
     - the access logic's capture registers behind their gate
   * - top: clock network
     - 2.16 mW
     - 1.95 mW
     - the capture registers' leaves
   * - top's own share, with the memory allowance
     - 23.7 mW
     - 16.3 mW
     -
   * - block
     - 136.8 mW
     - 104.6 mW
     - 23.5% less; the goal is 123.1 mW

The memory allowance (38.0 mW over the block) and the ring and Doppler
registers, which move every cycle, are what is left of the largest rows.
