# Supply pins of the cells that placement added
global_connect
