VERSION 5.8 ;
DESIGN bad ;
NETS 1 ;
    - clk_core ( PIN clk_core ) ( u_pad A )
      + ROUTED TopMetal1 ( 100 100 ) ( 200 * )
      NEW Metal2 ( 100 100 ) ( 100 300 ) ;
END NETS
END DESIGN
