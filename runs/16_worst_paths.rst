.. list-table:: Worst paths of iqc
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ps)
     - Start point
     - End point
     - Cells, launch included
     - Largest stage
     - Stage (ps)
     - Share of path
   * - func
     - setup SS
     - 8.0
     - ``u_correlator/sample_sum[14]$_DFF_P_/CLK``
     - ``u_correlator/gain_product_high[0][73]$_DFF_P_/D``
     - 26
     - cell ``u_correlator/_20861_`` (XNOR2x2_ASAP7_75t_R)
     - 61.7
     - 8%
   * - func
     - setup SS
     - 8.0
     - ``u_kernel_control/coefficients[63]$_SDFFE_PP0P_/CLK``
     - ``u_filter/g_band[1].g_branch[1].g_tap[0].product_iq_low[15]$_DFF_P_/D``
     - 21
     - cell ``u_kernel_control/coefficients[63]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_L)
     - 66.2
     - 8%
   * - func
     - setup SS
     - 8.0
     - ``u_correlator/u_basis/power[8]$_SDFF_PP1_/CLK``
     - ``u_correlator/u_basis/cross_q_high[22]$_DFF_P_/D``
     - 20
     - cell ``u_correlator/u_basis/power[8]$_SDFF_PP1_`` (SDFHx3_ASAP7_75t_R)
     - 106.5
     - 13%
   * - func
     - hold FF
     - 9.1
     - ``u_chain/south_obs_data[10]$_DFF_P_/CLK``
     - ``u_correlator/observed_q[0][9]$_DFF_P_/SI``
     - 1
     - cell ``u_chain/south_obs_data[10]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
     - 36.1
     - 97%
   * - func
     - hold FF
     - 9.2
     - ``u_filter/g_band[1].direct_q[61]$_DFF_P_/CLK``
     - ``u_filter/g_band[1].direct_q[20]$_DFF_P_/SI``
     - 1
     - cell ``u_filter/g_band[1].direct_q[61]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
     - 28.1
     - 100%
   * - func
     - hold FF
     - 9.6
     - ``u_chain/south_obs_data[21]$_DFF_P_/CLK``
     - ``u_correlator/observed_q[0][33]$_DFF_P_/SI``
     - 1
     - cell ``u_chain/south_obs_data[21]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
     - 36.6
     - 97%
   * - shift
     - setup SS
     - 5128.4
     - ``pwrite``
     - ``u_apb/prdata[5]$_SDFFE_PP0P_/D``
     - 9
     - cell ``u_apb/place8263`` (BUFx2_ASAP7_75t_R)
     - 133.2
     - 17%
   * - shift
     - setup SS
     - 5129.3
     - ``pwrite``
     - ``u_apb/prdata[3]$_SDFFE_PP0P_/D``
     - 9
     - cell ``u_apb/place8263`` (BUFx2_ASAP7_75t_R)
     - 133.2
     - 17%
   * - shift
     - setup SS
     - 5130.6
     - ``pwrite``
     - ``u_apb/prdata[4]$_SDFFE_PP0P_/D``
     - 9
     - cell ``u_apb/place8263`` (BUFx2_ASAP7_75t_R)
     - 133.2
     - 17%
   * - shift
     - hold FF
     - 9.1
     - ``u_chain/south_obs_data[10]$_DFF_P_/CLK``
     - ``u_correlator/observed_q[0][9]$_DFF_P_/SI``
     - 1
     - cell ``u_chain/south_obs_data[10]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
     - 36.1
     - 97%
   * - shift
     - hold FF
     - 9.2
     - ``u_filter/g_band[1].direct_q[61]$_DFF_P_/CLK``
     - ``u_filter/g_band[1].direct_q[20]$_DFF_P_/SI``
     - 1
     - cell ``u_filter/g_band[1].direct_q[61]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
     - 28.1
     - 100%
   * - shift
     - hold FF
     - 9.6
     - ``u_chain/south_obs_data[21]$_DFF_P_/CLK``
     - ``u_correlator/observed_q[0][33]$_DFF_P_/SI``
     - 1
     - cell ``u_chain/south_obs_data[21]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
     - 36.6
     - 97%

.. list-table:: Worst paths of iqc_pair
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ps)
     - Start point
     - End point
     - Cells, launch included
     - Largest stage
     - Stage (ps)
     - Share of path
   * - func
     - setup SS
     - 101.2
     - ``u_lower/clk``
     - ``south_obs_data[18]``
     - 2
     - cell ``u_lower`` (iqc)
     - 553.3
     - 94%
   * - func
     - setup SS
     - 102.7
     - ``u_lower/clk``
     - ``south_obs_data[22]``
     - 2
     - cell ``u_lower`` (iqc)
     - 552.0
     - 94%
   * - func
     - setup SS
     - 103.5
     - ``u_lower/clk``
     - ``south_obs_data[23]``
     - 2
     - cell ``u_lower`` (iqc)
     - 550.6
     - 94%
   * - func
     - hold FF
     - 9.7
     - ``lower_din_b_q[13]``
     - ``u_lower/din_b_q[13]``
     - 1
     - cell ``input60`` (BUFx2_ASAP7_75t_L)
     - 10.0
     - 90%
   * - func
     - hold FF
     - 9.9
     - ``upper_din_b_q[13]``
     - ``u_upper/din_b_q[13]``
     - 1
     - cell ``input360`` (BUFx2_ASAP7_75t_L)
     - 10.1
     - 90%
   * - func
     - hold FF
     - 10.3
     - ``lower_din_b_q[3]``
     - ``u_lower/din_b_q[3]``
     - 1
     - cell ``input65`` (BUFx2_ASAP7_75t_L)
     - 10.3
     - 90%
   * - shift
     - setup SS
     - 5142.8
     - ``lower_pwrite``
     - ``u_lower/pwrite``
     - 1
     - cell ``input125`` (BUFx2_ASAP7_75t_L)
     - 20.3
     - 89%
   * - shift
     - setup SS
     - 5143.2
     - ``upper_pwrite``
     - ``u_upper/pwrite``
     - 1
     - cell ``input425`` (BUFx2_ASAP7_75t_L)
     - 20.3
     - 89%
   * - shift
     - setup SS
     - 5144.3
     - ``lower_paddr[4]``
     - ``u_lower/paddr[4]``
     - 1
     - cell ``input78`` (BUFx2_ASAP7_75t_L)
     - 22.3
     - 90%
   * - shift
     - hold FF
     - 5.7
     - ``lower_din_b_q[13]``
     - ``u_lower/din_b_q[13]``
     - 1
     - cell ``input60`` (BUFx2_ASAP7_75t_L)
     - 10.0
     - 90%
   * - shift
     - hold FF
     - 5.9
     - ``upper_din_b_q[13]``
     - ``u_upper/din_b_q[13]``
     - 1
     - cell ``input360`` (BUFx2_ASAP7_75t_L)
     - 10.1
     - 90%
   * - shift
     - hold FF
     - 6.3
     - ``lower_din_b_q[3]``
     - ``u_lower/din_b_q[3]``
     - 1
     - cell ``input65`` (BUFx2_ASAP7_75t_L)
     - 10.3
     - 90%

.. list-table:: Worst slack against sign-off, ps
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Here
     - Sign-off
     - Difference
   * - iqc
     - func
     - setup SS
     - 8.0
     - 8.0
     - +0.0
   * - iqc
     - func
     - hold FF
     - 9.1
     - 9.1
     - +0.0
   * - iqc
     - shift
     - setup SS
     - 5128.4
     - 5128.4
     - +0.0
   * - iqc
     - shift
     - hold FF
     - 9.1
     - 9.1
     - +0.0
   * - iqc_pair
     - func
     - setup SS
     - 101.2
     - 101.2
     - +0.0
   * - iqc_pair
     - func
     - hold FF
     - 9.7
     - 9.7
     - +0.0
   * - iqc_pair
     - shift
     - setup SS
     - 5142.8
     - 5142.8
     - +0.0
   * - iqc_pair
     - shift
     - hold FF
     - 5.7
     - 5.7
     - +0.0

