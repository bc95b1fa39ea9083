spare_nand2_0_0
spare_nor2_0_0
