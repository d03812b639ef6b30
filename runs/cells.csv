date,commit,level,logic_cells,kit_cells,flops,clock_gates,macros,note
2026-12-23,d9d5630,lmp_mig,9827,11841,1738,11,4,
2026-12-23,d9d5630,lmp_port,47067,61872,9585,83,11,ORDER_WINDOW=32
2026-12-23,d9d5630,lmp_port,46213,60546,9585,83,11,ORDER_WINDOW=32
2026-12-23,d9d5630,lmp_port,41716,55027,9357,83,11,ORDER_WINDOW=32
2026-12-23,d9d5630,lmp_port,71891,95532,16537,147,11,"ORDER_WINDOW=96, count only"
2026-12-23,d9d5630,lmp_port,41719,54854,9357,83,11,ORDER_WINDOW=32
2026-12-23,d9d5630,lmp_port,52776,70144,12289,115,11,"ORDER_WINDOW=64, count only"
2026-12-23,2a9461a,lmp_port,43027,56578,9727,85,11,ORDER_WINDOW=32
2026-12-23,2a9461a,lmp_mig,9827,11841,1738,11,4,
2026-12-23,722706c,lmp_port,52907,70173,12660,117,11,"ORDER_WINDOW=64, count only"
2026-12-23,722706c,lmp_port,67389,90451,16681,149,11,"ORDER_WINDOW=96, count only"
2026-12-23,722706c,lmp_port,43020,56542,9727,85,11,ORDER_WINDOW=32
2026-12-23,722706c,lmp_mig,9827,11841,1738,11,4,
2026-12-23,c779e09,lmp_port,43059,56873,9727,85,11,ORDER_WINDOW=32
2026-12-23,c779e09,lmp_mig,9827,11841,1738,11,4,
2026-12-23,74e3fbe,lmp_port,43286,56939,9727,85,11,ORDER_WINDOW=32
2026-12-23,74e3fbe,lmp_mig,9827,11841,1738,11,4,
2026-12-23,64cd38e,lmp_mig,9827,11841,1738,11,4,
2026-12-23,64cd38e,lmp_port,43286,56939,9727,85,11,ORDER_WINDOW=32
2026-12-24,9125ff6,lmp_mig,9852,11868,1740,11,4,
2026-12-24,9125ff6,lmp_port,42438,55731,9782,85,11,ORDER_WINDOW=32
2026-12-24,00c93c3,lmp_mig,9852,11868,1740,11,4,
2026-12-24,00c93c3,lmp_port,42422,55713,9782,85,11,ORDER_WINDOW=32
2026-12-24,cc92bfe,lmp_mig,9852,11868,1740,11,4,
2026-12-24,cc92bfe,lmp_port,42422,55713,9782,85,11,ORDER_WINDOW=32
2026-12-25,3b1d955,lmp_mig,9852,11868,1740,11,4,
2026-12-25,3b1d955,lmp_port,42422,55713,9782,85,11,ORDER_WINDOW=32
2026-12-25,01d32f6,lmp_mig,9852,11868,1740,11,4,
2026-12-25,01d32f6,lmp_port,42422,55713,9782,85,11,ORDER_WINDOW=32
2026-12-25,f5a3360,lmp_port,42305,55643,9782,85,11,ORDER_WINDOW=32
2026-12-25,d61fa7c,lmp_mig,9852,11868,1740,11,4,
2026-12-25,d61fa7c,lmp_port,42305,55643,9782,85,11,ORDER_WINDOW=32
2026-12-25,5546a40,lmp_mig,9852,11868,1740,11,4,
2026-12-25,5546a40,lmp_port,42305,55643,9782,85,11,ORDER_WINDOW=32
2026-12-26,f2617df,lmp_mig,9852,11868,1740,11,4,
2026-12-26,f2617df,lmp_port,42305,55643,9782,85,11,ORDER_WINDOW=32
2026-12-26,fc9b071,lmp_mig,9852,11868,1740,11,4,
2026-12-26,fc9b071,lmp_port,42305,55643,9782,85,11,ORDER_WINDOW=32
2026-12-27,a44172d,lmp_port,42035,55306,9674,85,11,ORDER_WINDOW=32 eco/unread_request_bits.patch
2026-12-27,dba567a,lmp_mig,9852,11868,1740,11,4,
2026-12-27,dba567a,lmp_port,43480,57137,9847,95,11,ORDER_WINDOW=32
2026-12-27,0200745,lmp_mig,9852,11868,1740,11,4,
2026-12-27,0200745,lmp_port,43502,56907,9850,95,11,ORDER_WINDOW=32
