pin,master,net,x_um,y_um,ratio,ratio_by_level
input7334/A,sg13g2_buf_1,stripe_i0[1],12.765,991.88,193.9,0.0 193.9 0.0 0.0 0.0 0.0 0.0
input7359/A,sg13g2_buf_1,stripe_ip[6],12.765,984.32,189.6,0.0 189.6 0.0 0.0 0.0 0.0 0.0
u_seq.u_acc.sum_a11\[1\]$_DFF_P_/D,sg13g2_sdfrbpq_1,net24194,1207.88,1022.46,179.1,0.0 27.1 12.9 139.1 0.0 0.0 0.0
_68828_/A2,sg13g2_a22oi_1,cap_word0\[29\],1256.03,239.47,178.6,0.0 4.0 171.5 3.1 0.0 0.0 0.0
_70971_/B2,sg13g2_a221oi_1,u_ring.u_node.readback_data\[27\],1422.11,436.255,177.9,0.0 1.9 176.0 0.0 0.0 0.0 0.0
u_cal.u_lerp_even_y.base1\[7\]$_DFF_P_/D,sg13g2_sdfrbpq_1,cap_word0\[7\],293.0,281.58,177.1,0.0 41.3 109.2 26.5 0.0 0.0 0.0
u_cal.u_lerp_even_z.base1\[9\]$_DFF_P_/D,sg13g2_sdfrbpq_1,cap_word0\[29\],894.44,213.54,175.5,0.0 0.9 171.5 3.1 0.0 0.0 0.0
u_seq.u_points.g_two.l1_point\[26\]$_DFF_P_/D,sg13g2_sdfrbpq_1,net18971,1452.68,1150.98,175.2,0.0 0.0 2.3 172.9 0.0 0.0 0.0
_47615_/B,sg13g2_nand2_1,cap_word0\[29\],653.13,206.0,175.1,0.0 0.5 171.5 3.1 0.0 0.0 0.0
_73446_/B,sg13g2_nand2_1,net20112,171.69,969.56,175.1,0.0 0.0 0.0 175.1 0.0 0.0 0.0
