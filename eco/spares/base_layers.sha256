# SHA-256 of each grade's signed-off spare layout (pnr/6_final.def), whose base layers are taped out
36fc1b7ea58604df41616ddcff09922032aeb151317291b68d73a6d80c2ac6b6  velvetleaf_ime_spares
7bf8b034372154d18d75e0c5691ed37f503398a5f996091f834aa8b9de071be8  velvetleaf_ime_1200_spares
