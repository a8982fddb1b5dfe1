pin,master,net,x_um,y_um,ratio,ratio_by_level
g_lane1.u_lane1/pose_sin[5],rpe_lane,pose_sin\[5\],1482.24,1322.9,220.9,0.0 0.0 220.9 0.0 0.0 0.0 0.0
u_lane0/pt_y[10],rpe_lane,l0_pt_y\[10\],1097.2,1293.5,211.5,0.0 0.0 39.3 172.3 0.0 0.0 0.0
_68421_/A1,sg13g2_mux2_1,cur_tz\[6\],1255.39,1309.74,198.7,0.0 0.0 188.0 10.8 0.0 0.0 0.0
u_seq.u_acc.g_word\[2\].u_gate.u_gate/GATE,sg13g2_slgcp_1,u_seq.u_acc.g_word\[2\].u_gate.enable,1309.3,976.78,194.6,0.0 0.0 4.5 190.1 0.0 0.0 0.0
input7334/A,sg13g2_buf_1,stripe_i0[1],12.765,991.88,193.9,0.0 193.9 0.0 0.0 0.0 0.0 0.0
_68724_/A2,sg13g2_a22oi_1,cap_word1\[41\],1267.07,171.43,189.5,0.0 1.2 166.9 21.4 0.0 0.0 0.0
input7359/A,sg13g2_buf_1,stripe_ip[6],12.765,984.32,189.4,0.0 189.4 0.0 0.0 0.0 0.0 0.0
wire8396/A,sg13g2_buf_8,net17609,1354.65,1827.24,189.3,0.0 0.0 1.1 188.2 0.0 0.0 0.0
place22559/A,sg13g2_buf_2,net22555,1295.355,478.19,189.1,0.0 0.0 0.0 189.1 0.0 0.0 0.0
place18155/A,sg13g2_buf_1,net18154,1162.365,500.48,188.6,0.0 2.1 101.7 84.8 0.0 0.0 0.0
input7372/A,sg13g2_buf_1,stripe_row[9],12.765,508.04,187.8,0.0 173.6 14.1 0.0 0.0 0.0 0.0
input7370/A,sg13g2_buf_1,stripe_row[7],15.165,500.48,187.4,0.0 170.8 16.6 0.0 0.0 0.0 0.0
_80402_/A,sg13g2_nand2_1,net18154,1159.03,500.84,187.0,0.0 0.5 101.7 84.8 0.0 0.0 0.0
_69339_/B1,sg13g2_a22oi_1,u_result.word4\[62\],1375.06,1147.125,186.2,0.0 1.7 0.6 183.9 0.0 0.0 0.0
place21074/A,sg13g2_buf_1,solve_singular,1186.845,1082.6,185.8,0.0 0.0 3.9 181.8 0.0 0.0 0.0
place22621/A,sg13g2_buf_1,net22684,1132.125,311.48,185.6,0.0 0.0 185.6 0.0 0.0 0.0 0.0
input7360/A,sg13g2_buf_1,stripe_ip[7],55.485,954.08,185.3,0.0 0.0 61.0 124.3 0.0 0.0 0.0
_71834_/A,sg13g2_nand2_1,cfg_addr\[4\],1117.75,428.61,185.1,0.0 2.6 0.0 182.5 0.0 0.0 0.0
_51735_/A,sg13g2_or2_1,u_cal.u_lerp_y.g_split.part3\[14\],208.68,284.995,184.1,0.0 1.6 167.6 14.9 0.0 0.0 0.0
_72630_/A_N,sg13g2_nand2b_1,u_seq.u_acc.sum\[20\],1363.395,1214.91,184.0,0.0 1.4 2.9 179.7 0.0 0.0 0.0
u_status.flags\[4\]$_DFF_PN0_/SCD,sg13g2_sdfrbpq_1,u_ring.readback_answer\[2\],1296.67,231.61,183.3,0.0 0.0 0.0 183.3 0.0 0.0 0.0
u_solve.u_mac.sum_row\[45\]$_DFF_P_/SCD,sg13g2_sdfrbpq_1,net20043,502.75,636.9,182.4,0.0 7.2 175.2 0.0 0.0 0.0 0.0
input7342/A,sg13g2_buf_1,stripe_i0[9],19.005,984.32,182.3,0.0 0.0 1.3 181.1 0.0 0.0 0.0
u_seq.u_points.l0_pt_valid$_DFF_PN0_/SCD,sg13g2_sdfrbpq_1,net7422,1714.27,798.61,181.9,0.0 0.9 147.7 33.3 0.0 0.0 0.0
_71827_/A1,sg13g2_a21oi_1,cfg_addr\[6\],1112.375,417.7,181.3,0.0 0.0 0.0 181.3 0.0 0.0 0.0
output7423/A,sg13g2_buf_1,net7422,2013.885,799.51,181.0,0.0 0.0 147.7 33.3 0.0 0.0 0.0
u_seq.u_acc.sum_a11\[1\]$_DFF_P_/D,sg13g2_sdfrbpq_1,net24194,1207.88,1022.46,179.1,0.0 27.1 12.9 139.1 0.0 0.0 0.0
_68828_/A2,sg13g2_a22oi_1,cap_word0\[29\],1256.03,239.47,178.6,0.0 4.0 171.5 3.1 0.0 0.0 0.0
_70971_/B2,sg13g2_a221oi_1,u_ring.u_node.readback_data\[27\],1422.11,436.255,177.9,0.0 1.9 176.0 0.0 0.0 0.0 0.0
u_cal.u_lerp_even_y.base1\[7\]$_DFF_P_/D,sg13g2_sdfrbpq_1,cap_word0\[7\],293.0,281.58,177.1,0.0 41.3 109.2 26.5 0.0 0.0 0.0
u_lane0/pt_z[7],rpe_lane,l0_pt_z\[7\],1097.2,1276.7,176.2,0.0 0.0 39.9 136.3 0.0 0.0 0.0
u_cal.u_lerp_even_z.base1\[9\]$_DFF_P_/D,sg13g2_sdfrbpq_1,cap_word0\[29\],894.44,213.54,175.5,0.0 0.9 171.5 3.1 0.0 0.0 0.0
u_seq.u_points.g_two.l1_point\[26\]$_DFF_P_/D,sg13g2_sdfrbpq_1,net18971,1452.68,1150.98,175.2,0.0 0.0 2.3 172.9 0.0 0.0 0.0
_47615_/B,sg13g2_nand2_1,cap_word0\[29\],653.13,206.0,175.1,0.0 0.5 171.5 3.1 0.0 0.0 0.0
_73446_/B,sg13g2_nand2_1,net20112,171.69,969.56,175.1,0.0 0.0 0.0 175.1 0.0 0.0 0.0
_68425_/A1,sg13g2_mux2_1,cur_tz\[4\],1215.55,1320.25,174.8,0.0 13.9 160.9 0.0 0.0 0.0 0.0
u_fit.row_out\[7\]$_SDFF_PP0_/D,sg13g2_sdfrbpq_1,_01448_,180.68,523.5,174.7,0.0 1.7 0.6 172.5 0.0 0.0 0.0
place19564/A,sg13g2_buf_1,_19923_,1112.445,969.2,174.7,0.0 0.0 1.3 173.4 0.0 0.0 0.0
_71851_/A,sg13g2_nand2_1,cfg_addr\[0\],1186.39,364.76,174.6,0.0 1.9 4.5 168.2 0.0 0.0 0.0
_68702_/B,sg13g2_nand4_1,_29354_,1222.44,289.21,173.7,0.0 0.0 173.7 0.0 0.0 0.0 0.0
