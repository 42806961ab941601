Route 3: readout hold at both corners, checked for slack and design rules only
================================================================================

Route 3 is the flow of commit c233886 (the readout port registers' hold step covering their scan
inputs and run once at each corner), from global route 3's repaired database on. The hold step
added 36 delay cells at the slow corner (worst hold on those pins -0.905 to +0.210 ns, setup on
them +6.07 ns) and none at the fast corner (+0.105 ns). Detailed routing reached no violation, and
the antenna rounds went 37, then none.

Only the sign-off's slack and electrical checks were run on it (``--only slack,electrical``, out
folder so_route3), since a whole run would not have ended within this session:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.86007 ns (at least 0), u_core.u_moments.q_operand[3]$_DFF_PN0_/Q
        to u_core.u_moments.product_iq_low[13]$_DFF_PN0_/D; 54 of 11233 endpoints miss, by 13.93 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.024608 ns (at least 0), u_core.u_registers.frame_seen$_DFFE_PN0P_/Q
        to u_core.u_spi.frame_read$_DFFE_PN0P_/SCD; 2 of 9984 endpoints miss, by 0.04097 ns in all
   fail slew/func/slow_1p08V_125C: 58 pins over; worst wire1068/A 3.877 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 23 pins over; worst
        u_core.u_unwrap.settings_load_sg13g2_buf_1_A_X_sg13g2_buf_1_A_1/X 761.6 fF (at most 600)

=====================================  ==============  ==============
figure                                 signoff-2       route 3
=====================================  ==============  ==============
setup WNS, slow, functional            -0.601 ns       -0.860 ns
setup TNS, failing endpoints           -21.4 ns, 62    -13.93 ns, 54
functional hold, worst corner          -0.875 ns       met
shift hold, fast                       met             -0.025 ns, 2
slew pins over, slow                   77              58
capacitance pins over, slow            28              23
capacitance pins over, typical, fast   5, 4            4, 1
=====================================  ==============  ==============

The readout port registers' hold misses of signoff-2 are gone. The worst setup path moved to the
moments unit's product register, and routing noise between the two runs is of the same size as the
change in the worst slack. DRC, LVS, IR and the other checks were not run on route 3, and its GDS
was not made.
