pin,net,x_um,y_um,ratio,m2_area_um2,gate_area_um2,sram_ratio,protected
u_cal_bank3.u_mem/A_ADDR[4],net21609,1883.5,129.86,249.0,37.64,0.20085,61.63754,1
u_cal_bank3.u_mem/A_DIN[35],net23490,1815.93,129.86,208.8,39.97,0.20085,9.838188,1
u_cal_bank3.u_mem/A_DIN[27],net20694,1975.37,129.86,168.5,31.87,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[8],net21317,2188.93,818.0,168.3,31.82,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[22],net21428,2031.57,818.0,165.0,31.16,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[11],net21510,2155.21,818.0,162.1,30.57,0.20085,9.838188,0
u_cal_bank3.u_mem/A_DIN[29],net20690,1952.89,129.86,161.9,30.55,0.20085,9.838188,0
u_pbuf1_bank1.u_mem/A_DIN[14],net21489,2121.49,818.0,135.5,25.23,0.20085,9.838188,0
u_cal_bank2.u_mem/A_DIN[57],net20594,1568.65,349.28,128.2,47.56,0.4017,9.838188,0
u_cal_bank3.u_mem/A_DIN[57],net20594,1568.65,129.86,128.2,47.56,0.4017,9.838188,0
u_cal_bank0.u_mem/A_DIN[50],net20613,940.25,349.28,126.8,46.99,0.4017,9.838188,0
u_cal_bank1.u_mem/A_DIN[50],net20613,940.25,129.86,126.8,46.99,0.4017,9.838188,0
