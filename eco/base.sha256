be2e9f78868dd9cfcc5b404fab3e2190b4f783ae009e8ff3c263cb3669bd318e  final.def
f84e9f4a5a494666b1cb65ac047fa25bb5ba4904e973b42d74e247bcdad6d2e1  final.v
