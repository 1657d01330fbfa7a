# SHA-256 of each grade's signed-off spare layout (pnr/6_final.def), whose base layers are taped out
36fc1b7ea58604df41616ddcff09922032aeb151317291b68d73a6d80c2ac6b6  velvetleaf_ime_spares
38953690602c79f2d1c777e96481a2910bf6fb6c6ddb85b0320cf8c573d96957  velvetleaf_ime_1200_spares
