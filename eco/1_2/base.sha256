f66e44b05c2702c0033fbf13f4a6244ae54366c64952a1ef3d71b1a391f0a426  final.def
3cea30bcfdbf0eb5391d9f2d663f8659ecc36ab3e496dee06943f8c3f336fa5a  final.v
