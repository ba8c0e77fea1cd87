MACRO bpc_quad
  CLASS BLOCK ;
  SIZE 480 BY 600 ;
END bpc_quad
