VERSION 5.8 ;
DESIGN tiny ;
END DESIGN
