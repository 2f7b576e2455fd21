VERSION 5.8 ;
MACRO sce_partition
  CLASS BLOCK ;
  SIZE 100.0 BY 80.0 ;
END sce_partition
END LIBRARY
