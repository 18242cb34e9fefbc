VERSION 5.8 ;
DESIGN x ;
COMPONENTS 2 ;
 - a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
 - b BUFx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
