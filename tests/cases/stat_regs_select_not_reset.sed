/stat_select <= NUM_QP'(1);/d
