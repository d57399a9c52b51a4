# instance                                           pin      net
spare_44_nor2_b                                      A        site_count[0]
spare_44_nor2_b                                      B        site_count[1]
spare_44_nor2_b                                      Y        eco3_count_01_zero
spare_44_inv_b                                       A        site_count[2]
spare_44_inv_b                                       Y        eco3_count_2_zero
spare_44_nand2_a                                     A        eco3_count_01_zero
spare_44_nand2_a                                     B        eco3_count_2_zero
spare_44_nand2_a                                     Y        eco3_count_low_set
spare_44_inv_a                                       A        eco3_count_low_set
spare_44_inv_a                                       Y        eco3_count_low_zero
spare_44_mux2                                        A0       site_count[3]
spare_44_mux2                                        A1       spare_44_hi
spare_44_mux2                                        S        eco3_count_low_zero
spare_44_mux2                                        X        eco3_limit_3
u_selector/pick_limit[3]$_SDFF_PN1_                  D        eco3_limit_3
spare_44_nand2_b                                     A        site_count[3]
spare_44_nand2_b                                     B        site_count[3]
spare_44_nand2_b                                     Y        eco3_count_3_clear
spare_44_o21ai                                       A1       eco3_count_3_clear
spare_44_o21ai                                       A2       eco3_count_low_set
spare_44_o21ai                                       B1       eco3_limit_3
spare_44_o21ai                                       Y        eco3_pick_adjusted_next_n
spare_44_a21oi                                       A1       eco3_pick_adjusted_next_n
spare_44_a21oi                                       A2       spare_44_hi
spare_44_a21oi                                       B1       spare_44_lo
spare_44_a21oi                                       Y        eco3_pick_adjusted_next
spare_44_flop                                        D        eco3_pick_adjusted_next
spare_44_gate                                        GATE     selector_take
spare_44_buf                                         A        spare_44_flop_scan_q
spare_44_buf                                         X        eco3_pick_adjusted
spare_17_inv_a                                       A        eco3_pick_adjusted
spare_17_inv_a                                       Y        eco3_pick_adjusted_n
spare_17_nor2_a                                      A        eco3_pick_adjusted_n
spare_17_nor2_a                                      B        net4307
spare_17_nor2_a                                      Y        eco3_adjusted_next
spare_17_flop                                        D        eco3_adjusted_next
spare_17_inv_b                                       A        u_output/_063_
spare_17_inv_b                                       Y        eco3_load
spare_17_gate                                        GATE     eco3_load
spare_17_buf                                         A        spare_17_flop_scan_q
spare_17_buf                                         X        site_data[35]
u_output/_147__612                                   L_LO     u_selector/_0432_
u_selector/_1530_                                    Y        -
