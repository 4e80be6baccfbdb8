VERSION 5.8 ;
DESIGN tiny_moved ;
END DESIGN
