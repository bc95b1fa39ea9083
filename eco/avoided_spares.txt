# design      spare
# The router leaves a Metal1 spacing fault between the tie wire of the
# still-tied spare_nor2_9_1 and this cell once its inputs leave the tie
batken_tpr    spare_nand2_9_1
