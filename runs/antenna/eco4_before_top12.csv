pin,net,x_um,y_um,ratio,m2_area_um2,gate_area_um2,sram_ratio,protected
u_cal_bank3.u_mem/A_ADDR[4],net21609,1883.5,129.86,249.0,37.64,0.20085,61.63754,1
u_cal_bank3.u_mem/A_DIN[35],net23490,1815.93,129.86,210.3,40.27,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[24],net21415,2009.09,818.0,204.4,39.07,0.20085,9.838188,0
u_pbuf0_bank1.u_mem/A_DIN[30],net23524,1941.65,598.58,203.9,38.99,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[25],net21410,1997.85,818.0,203.5,38.89,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[18],net21462,2076.53,818.0,183.9,34.96,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[20],net21444,2054.05,818.0,180.9,34.35,0.20085,9.838188,0
u_cal_bank3.u_mem/A_DIN[27],net20694,1975.37,129.86,168.5,31.87,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[8],net21317,2188.93,818.0,168.3,31.82,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[22],net21428,2031.57,818.0,165.0,31.16,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[11],net21510,2155.21,818.0,162.1,30.57,0.20085,9.838188,0
u_cal_bank3.u_mem/A_DIN[29],net20690,1952.89,129.86,161.9,30.55,0.20085,9.838188,0
