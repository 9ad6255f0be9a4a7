# release 1.4: the FIXED register on release 1.3's spare cells, one row a pin change
cell	master	pin	old_net	new_net	reason
spare_19_nand2a	NAND2x1_ASAP7_75t_R	A	spare_19_tie_lo	_17153_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nand2a	NAND2x1_ASAP7_75t_R	B	spare_19_tie_lo	fixed_frame_qn	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nand2a	NAND2x1_ASAP7_75t_R	Y	-	fixed_fetch_select_n	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nor2a	NOR2x1_ASAP7_75t_R	A	spare_19_tie_lo	_06061_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nor2a	NOR2x1_ASAP7_75t_R	B	spare_19_tie_lo	fixed_frame_qn	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nor2a	NOR2x1_ASAP7_75t_R	Y	-	fixed_fetch	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nor2b	NOR2x1_ASAP7_75t_R	A	spare_19_tie_lo	_17223_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nor2b	NOR2x1_ASAP7_75t_R	B	spare_19_tie_lo	fixed_fetch	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nor2b	NOR2x1_ASAP7_75t_R	Y	-	fixed_addr0_d	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_oai22	OAI22x1_ASAP7_75t_R	A1	spare_19_tie_lo	_15890_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_oai22	OAI22x1_ASAP7_75t_R	A2	spare_19_tie_lo	fixed_next_n	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_oai22	OAI22x1_ASAP7_75t_R	B1	spare_19_tie_lo	_15907_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_oai22	OAI22x1_ASAP7_75t_R	B2	spare_19_tie_lo	fixed_active_qn	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_oai22	OAI22x1_ASAP7_75t_R	Y	-	fixed_active_mux	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_inva	INVx2_ASAP7_75t_R	A	spare_19_tie_lo	fixed_active_mux	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_inva	INVx2_ASAP7_75t_R	Y	-	fixed_active_mux_n	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_aoi22	AOI22x1_ASAP7_75t_R	A1	spare_19_tie_lo	fixed_active_mux_n	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_aoi22	AOI22x1_ASAP7_75t_R	A2	spare_19_tie_lo	fixed_active_mux_n	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_aoi22	AOI22x1_ASAP7_75t_R	B1	spare_19_tie_lo	_05955_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_aoi22	AOI22x1_ASAP7_75t_R	B2	spare_19_tie_lo	_05955_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_aoi22	AOI22x1_ASAP7_75t_R	Y	-	fixed_active_d	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nand2b	NAND2x1_ASAP7_75t_R	A	spare_19_tie_lo	_15900_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nand2b	NAND2x1_ASAP7_75t_R	B	spare_19_tie_lo	_15901_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_nand2b	NAND2x1_ASAP7_75t_R	Y	-	fixed_decode_a	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_flop	SDFHx1_ASAP7_75t_R	CLK	spare_19_tie_lo	clknet_leaf_7__08430_	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_flop	SDFHx1_ASAP7_75t_R	D	spare_19_tie_lo	fixed_active_d	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_flop	SDFHx1_ASAP7_75t_R	SE	spare_19_tie_lo	net2103	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_flop	SDFHx1_ASAP7_75t_R	SI	spare_19_tie_lo	net5555	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_19_flop	SDFHx1_ASAP7_75t_R	QN	-	fixed_active_qn	next to the weights unit's address register and the configuration address decode (about 5 um), on the active clock's leaf
spare_12_nand2a	NAND2x1_ASAP7_75t_R	A	spare_12_tie_lo	_15902_	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nand2a	NAND2x1_ASAP7_75t_R	B	spare_12_tie_lo	_16471_	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nand2a	NAND2x1_ASAP7_75t_R	Y	-	fixed_decode_b	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_oai22	OAI22x1_ASAP7_75t_R	A1	spare_12_tie_lo	fixed_decode_a	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_oai22	OAI22x1_ASAP7_75t_R	A2	spare_12_tie_lo	fixed_decode_b	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_oai22	OAI22x1_ASAP7_75t_R	B1	spare_12_tie_lo	fixed_decode_a	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_oai22	OAI22x1_ASAP7_75t_R	B2	spare_12_tie_lo	fixed_decode_b	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_oai22	OAI22x1_ASAP7_75t_R	Y	-	fixed_decode_c	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nand2b	NAND2x1_ASAP7_75t_R	A	spare_12_tie_lo	fixed_decode_c	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nand2b	NAND2x1_ASAP7_75t_R	B	spare_12_tie_lo	_02716_	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nand2b	NAND2x1_ASAP7_75t_R	Y	-	fixed_write_n	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_inva	INVx2_ASAP7_75t_R	A	spare_12_tie_lo	fixed_write_n	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_inva	INVx2_ASAP7_75t_R	Y	-	fixed_write	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nor2a	NOR2x1_ASAP7_75t_R	A	spare_12_tie_lo	fixed_write	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nor2a	NOR2x1_ASAP7_75t_R	B	spare_12_tie_lo	fixed_shadow_qn	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nor2a	NOR2x1_ASAP7_75t_R	Y	-	fixed_shadow_hold	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_aoi22	AOI22x1_ASAP7_75t_R	A1	spare_12_tie_lo	fixed_write	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_aoi22	AOI22x1_ASAP7_75t_R	A2	spare_12_tie_lo	_11746_	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_aoi22	AOI22x1_ASAP7_75t_R	B1	spare_12_tie_lo	fixed_shadow_hold	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_aoi22	AOI22x1_ASAP7_75t_R	B2	spare_12_tie_lo	fixed_shadow_hold	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_aoi22	AOI22x1_ASAP7_75t_R	Y	-	fixed_next_n	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nor2b	NOR2x1_ASAP7_75t_R	A	spare_12_tie_lo	fixed_next_n	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nor2b	NOR2x1_ASAP7_75t_R	B	spare_12_tie_lo	_05955_	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_nor2b	NOR2x1_ASAP7_75t_R	Y	-	fixed_shadow_d	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_flop	SDFHx1_ASAP7_75t_R	CLK	spare_12_tie_lo	clknet_leaf_3__08431_	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_flop	SDFHx1_ASAP7_75t_R	D	spare_12_tie_lo	fixed_shadow_d	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_flop	SDFHx1_ASAP7_75t_R	SE	spare_12_tie_lo	net2094	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_flop	SDFHx1_ASAP7_75t_R	SI	spare_12_tie_lo	net7724	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_12_flop	SDFHx1_ASAP7_75t_R	QN	-	fixed_shadow_qn	between the configuration registers and the classifier (about 12 um), on the shadow clock's leaf
spare_18_oai22	OAI22x1_ASAP7_75t_R	A1	spare_18_tie_lo	_06053_	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_oai22	OAI22x1_ASAP7_75t_R	A2	spare_18_tie_lo	fixed_active_qn	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_oai22	OAI22x1_ASAP7_75t_R	B1	spare_18_tie_lo	_15825_	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_oai22	OAI22x1_ASAP7_75t_R	B2	spare_18_tie_lo	fixed_frame_qn	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_oai22	OAI22x1_ASAP7_75t_R	Y	-	fixed_frame_d	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_flop	SDFHx1_ASAP7_75t_R	CLK	spare_18_tie_lo	clknet_leaf_0__08429_	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_flop	SDFHx1_ASAP7_75t_R	D	spare_18_tie_lo	fixed_frame_d	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_flop	SDFHx1_ASAP7_75t_R	SE	spare_18_tie_lo	net2110	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_flop	SDFHx1_ASAP7_75t_R	SI	spare_18_tie_lo	net6387	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
spare_18_flop	SDFHx1_ASAP7_75t_R	QN	-	fixed_frame_qn	west of the classifier's frame settings, the free cluster nearest a setting-clock leaf with room on its row
u_weights.addr_q[0]$_DFFE_PP_	SDFHx1_ASAP7_75t_R	D	_17224_	fixed_addr0_d	bit 0 of the fetched class: its mask is the NOR ahead of the D pin, since the coherence compare reaches the mux on two pins
_40931_	OA332x1_ASAP7_75t_R	C2	_06061_	fixed_fetch_select_n	bit 1 of the fetched class: the fetch select of its mux takes the masked select
_40933_	OA332x1_ASAP7_75t_R	C2	_06061_	fixed_fetch_select_n	bit 2 of the fetched class: the fetch select of its mux takes the masked select
_40935_	OA332x1_ASAP7_75t_R	C2	_06061_	fixed_fetch_select_n	bit 3 of the fetched class: the fetch select of its mux takes the masked select
u_linebuf.pending_address[5]$_DFFE_PP_	SDFHx1_ASAP7_75t_R	SI	net6387	fixed_frame_qn	chain 6 passes through the frame copy, on a link that a hold buffer drives and that carries only scan data
u_config.g_word[0].part[1]$_DFF_P_	SDFHx1_ASAP7_75t_R	SI	net7724	fixed_shadow_qn	chain 8 passes through the shadow copy, on a link that a hold buffer drives and that carries only scan data
u_weights.g_active[1].shown_word_q[10]$_DFF_P_	SDFHx1_ASAP7_75t_R	SI	net5555	fixed_active_qn	chain 7 passes through the active copy, on a link that a hold buffer drives and that carries only scan data
